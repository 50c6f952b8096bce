# Two-lane chip GDS settings at 133.3 MHz

import importlib.util
import os

# Load the chip's own settings
base = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "iwana_dpp2", "gds_settings.py")
spec = importlib.util.spec_from_file_location("iwana_dpp2_gds_settings", base)
module = importlib.util.module_from_spec(spec)
spec.loader.exec_module(module)
settings = module.settings

# Take the shaper laid out at 133.3 MHz
for key in ("lefs", "cell_gds"):
    settings[key] = [path.replace("@repo/build/flow/dpp_shaper/", "@repo/build/flow/dpp_shaper_133/")
                     for path in settings[key]]
