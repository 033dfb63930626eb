import pathlib

HERE = pathlib.Path(__file__).resolve().parent


def layout(bad):
    cells = [
        ("scan_enable_trunk_0_buffer", "BUFx4_ASAP7_75t_L"),
        ("scan_enable_leaf_0_buffer", "BUFx4_ASAP7_75t_L"),
        ("scan_enable_leaf_1_buffer", "BUFx4_ASAP7_75t_L"),
        ("gate", "ICGx1_ASAP7_75t_R"),
        ("flop_0", "SDFHx1_ASAP7_75t_L"),
        ("flop_1", "SDFHx1_ASAP7_75t_L"),
        ("flop_2", "SDFHx1_ASAP7_75t_L"),
        ("flop_3", "SDFHx1_ASAP7_75t_L"),
        ("spare_flop_0", "SDFHx1_ASAP7_75t_L"),
        ("tie_0", "TIELOx1_ASAP7_75t_L"),
    ]
    nets = [
        "- scan_en ( PIN scan_en ) ( scan_enable_trunk_0_buffer A ) + USE SIGNAL ;",
        "- scan_enable_trunk_0 ( scan_enable_trunk_0_buffer Y ) ( scan_enable_leaf_0_buffer A )"
        " ( scan_enable_leaf_1_buffer A ) ( gate SE ) + USE SIGNAL ;",
        "- tie_0_out ( tie_0 L ) ( spare_flop_0 SE ) + USE SIGNAL ;",
    ]
    # the bad tree puts a repair buffer under a leaf, drives a D pin from a
    # leaf, and ties the scan enable of a flop that is no spare.
    if bad:
        cells += [
            ("load_slew7", "BUFx2_ASAP7_75t_L"),
            ("flop_4", "SDFHx1_ASAP7_75t_L"),
            ("flop_5", "SDFHx1_ASAP7_75t_L"),
            ("tie_1", "TIELOx1_ASAP7_75t_L"),
        ]
        nets += [
            "- scan_enable_leaf_0 ( scan_enable_leaf_0_buffer Y ) ( flop_0 SE ) ( flop_1 SE ) ( flop_4 D ) + USE SIGNAL ;",
            "- scan_enable_leaf_1 ( scan_enable_leaf_1_buffer Y ) ( load_slew7 A ) + USE SIGNAL ;",
            "- load_slew7_out ( load_slew7 Y ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) + USE SIGNAL ;",
            "- tie_1_out ( tie_1 L ) ( flop_5 SE ) + USE SIGNAL ;",
        ]
    else:
        nets += [
            "- scan_enable_leaf_0 ( scan_enable_leaf_0_buffer Y ) ( flop_0 SE ) ( flop_1 SE ) + USE SIGNAL ;",
            "- scan_enable_leaf_1 ( scan_enable_leaf_1_buffer Y ) ( flop_2 SE ) ( flop_3 SE ) + USE SIGNAL ;",
        ]

    lines = [
        f"# written by {pathlib.Path(__file__).name}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN scan_enable_case ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 20000 10800 ) ;",
        "ROW ROW_0 asap7sc7p5t 540 270 N DO 350 BY 1 STEP 54 0 ;",
        "ROW ROW_1 asap7sc7p5t 540 5400 N DO 350 BY 1 STEP 54 0 ;",
        f"COMPONENTS {len(cells)} ;",
    ]
    for number, (name, master) in enumerate(cells):
        x = 540 + 2160 * (number % 8)
        y = 270 if number < 8 else 5400
        lines.append(f"- {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += [
        "END COMPONENTS",
        "PINS 1 ;",
        "- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL",
        "  + PORT",
        "    + LAYER M4 ( -12 -50 ) ( 12 50 )",
        "  + PLACED ( 10040 10750 ) N ;",
        "END PINS",
        f"NETS {len(nets)} ;",
    ]
    lines += nets
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


(HERE / "scan_enable_good.def").write_text(layout(bad=False))
(HERE / "scan_enable_bad.def").write_text(layout(bad=True))
