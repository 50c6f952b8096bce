# Four-state simulation for the checks in scripts/checks.mk

# Run a file list with the kit's cell models, without their timing: FILES.f, top
four_state_run = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps -f $(1) --top $(2)
