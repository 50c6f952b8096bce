# Shaper GDS settings

settings = {
    # Metal1 to TopMetal2, by GDS layer number
    "pin_layers": [8, 10, 30, 50, 67, 126, 134],
    "lefs": [
        "@platform/lef/sg13g2_tech.lef",
        "@platform/lef/sg13g2_stdcell.lef",
        "@pdk/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    ],
    "cell_gds": [
        "@pdk/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
        "@pdk/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds",
    ],
    "cell_prefix": "dpp_shaper_",
}
