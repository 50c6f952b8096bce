# Chip GDS settings

settings = {
    # Metal1 to TopMetal2, by GDS layer number
    "pin_layers": [8, 10, 30, 50, 67, 126, 134],
    "lefs": [
        "@platform/lef/sg13g2_tech.lef",
        "@platform/lef/sg13g2_stdcell.lef",
        "@platform/lef/sg13g2_io.lef",
        "@platform/lef/bondpad_70x70.lef",
        "@pdk/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
        "@pdk/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
        "@repo/build/flow/dpp_shaper/dpp_shaper.lef",
    ],
    "cell_gds": [
        "@pdk/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
        "@pdk/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
        "@platform/gds/bondpad_70x70.gds",
        "@pdk/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds",
        "@pdk/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds",
        "@repo/build/flow/dpp_shaper/final.gds",
    ],
    "seal_ring": True,
}
