# Two-lane chip GDS settings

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
    # Fill inside the seal ring, outside the pad ring's cells. Each metal
    # takes rectangles of its listed sizes in turn, the smaller in what the
    # larger leave: width, height and pitch in x and y in um, and the
    # number of passes.
    "fill": {
        "pad_libraries": [
            "@pdk/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
            "@platform/gds/bondpad_70x70.gds",
        ],
        "seal_margin": 6.0,
        "metals": {
            "Metal1": [[3.5, 3.5, 5.0, 5.0, 1], [1.0, 1.0, 1.5, 1.5, 3]],
            "Metal2": [[4.0, 4.0, 5.2, 5.2, 1], [2.0, 2.0, 2.8, 2.8, 1], [1.0, 1.0, 1.5, 1.5, 3]],
            "Metal3": [[3.0, 3.0, 5.0, 5.0, 1], [2.0, 2.0, 2.8, 2.8, 1], [1.0, 1.0, 1.5, 1.5, 3]],
            "Metal4": [[3.0, 3.0, 5.0, 5.0, 1], [2.0, 2.0, 2.8, 2.8, 1], [1.0, 1.0, 1.5, 1.5, 3]],
            "Metal5": [[3.0, 3.0, 5.0, 5.0, 1], [2.0, 2.0, 2.8, 2.8, 1], [1.0, 1.0, 1.5, 1.5, 3]],
            "TopMetal1": [[5.0, 10.0, 8.1, 13.1, 1]],
            "TopMetal2": [[5.0, 10.0, 8.1, 13.1, 1]],
        },
    },
}
