import pathlib

HERE = pathlib.Path(__file__).resolve().parent


def stack_down(x, y, top, bottom):
    return [f"    NEW M{layer} ( {x} {y} ) VIA{layer - 1}{layer}" for layer in range(top, bottom, -1)]


def stack_up(x, y, bottom, top):
    return [f"    NEW M{layer} ( {x} {y} ) VIA{layer}{layer + 1}" for layer in range(bottom, top)]


def layout(bad, routed=True, gated=False, slow=False):
    # the slow tree drives its right branch from a hold buffer of the
    # weakest drive, with four more flops on it, whose edge at the flops
    # comes out over 50 ps.
    right = "HB1xp67_ASAP7_75t_L" if slow else "BUFx4_ASAP7_75t_L"
    cells = [
        ("root", "BUFx4_ASAP7_75t_L", 9990, 5400),
        ("left", "BUFx4_ASAP7_75t_L", 4968, 5400),
        ("right", right, 15012, 5400),
        ("flop_left_0", "DFFHQNx1_ASAP7_75t_L", 2160, 2700),
        ("flop_left_1", "DFFHQNx1_ASAP7_75t_L", 2160, 8100),
        ("flop_right_0", "DFFHQNx1_ASAP7_75t_L", 17010, 2700),
        ("flop_right_1", "DFFHQNx1_ASAP7_75t_L", 17010, 8100),
    ]
    # the bad tree slows its right branch with SLVT delay cells, leaves that
    # branch unrouted and runs half of its root net on M4.
    if slow:
        cells += [(f"flop_slow_{index}", "DFFHQNx1_ASAP7_75t_L", 12960 + 2052 * (index % 2), 2700 + 5400 * (index // 2))
                  for index in range(4)]
    if bad:
        cells += [
            ("delay_0", "HB4xp67_ASAP7_75t_SL", 12960, 2700),
            ("delay_1", "HB4xp67_ASAP7_75t_SL", 12960, 8100),
            ("delay_2", "HB4xp67_ASAP7_75t_SL", 15012, 8100),
            ("delay_3", "HB4xp67_ASAP7_75t_SL", 15012, 2700),
        ]
    # the gated tree puts a clock gate between the root and both branches,
    # and runs the gate's output net on M4.
    if gated:
        cells.append(("gate", "ICGx1_ASAP7_75t_L", 12960, 8100))

    lines = [
        f"# written by {pathlib.Path(__file__).name}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN clock_case ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 20000 10800 ) ;",
        "ROW ROW_0 asap7sc7p5t 540 270 N DO 350 BY 1 STEP 54 0 ;",
        "ROW ROW_1 asap7sc7p5t 540 10260 N DO 350 BY 1 STEP 54 0 ;",
        f"COMPONENTS {len(cells)} ;",
    ]
    lines += [f"- {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in cells]
    lines += [
        "END COMPONENTS",
        "PINS 1 ;",
        "- clk + NET clk + DIRECTION INPUT + USE CLOCK",
        "  + PORT",
        "    + LAYER M7 ( -16 -50 ) ( 16 50 )",
        "  + PLACED ( 10040 10750 ) N ;",
        "END PINS",
    ]

    # port down to the root buffer's input
    nets = [["- clk ( PIN clk ) ( root A ) + USE CLOCK", "  + ROUTED M7 ( 10040 10750 ) ( * 5535 )"]
            + stack_down(10040, 5535, 7, 1)]

    # root output up to M7, across on M6 and down to both branch buffers
    loads = "( gate CLK )" if gated else "( left A ) ( right A )"
    root = [f"- root_out ( root Y ) {loads} + USE CLOCK", "  + ROUTED M1 ( 10300 5634 ) VIA12"]
    root += stack_up(10300, 5634, 2, 7)
    root.append("    NEW M7 ( 10300 5634 ) ( * 5535 )")
    root += stack_down(10300, 5535, 7, 6)
    if gated:
        root.append("    NEW M6 ( 10300 5535 ) ( 13400 5535 )")
        root.append("    NEW M6 ( 13400 5535 ) ( * 8253 )")
        root += stack_down(13400, 8253, 6, 2)
        gate = ["- gate_out ( gate GCLK ) ( left A ) ( right A ) + USE CLOCK", "  + ROUTED M1 ( 13905 8235 ) VIA12"]
        gate += stack_up(13905, 8235, 2, 4)
        gate.append("    NEW M4 ( 13905 8235 ) ( * 5535 )")
        gate.append("    NEW M4 ( 5010 5535 ) ( 15060 5535 )")
        gate += stack_down(5010, 5535, 4, 1)
        gate += stack_down(15060, 5535, 4, 1)
        nets.append(root)
        nets.append(gate)
    elif bad:
        root.append("    NEW M6 ( 10300 5535 ) ( 15060 5535 )")
        root += stack_down(10300, 5535, 6, 4)
        root.append("    NEW M4 ( 10300 5535 ) ( 5010 5535 )")
        root += stack_down(5010, 5535, 4, 1)
    else:
        root.append("    NEW M6 ( 5010 5535 ) ( 15060 5535 )")
        root += stack_down(5010, 5535, 6, 1)
    if not gated:
        root += stack_down(15060, 5535, 6, 1)
        nets.append(root)

    nets.append(["- left_out ( left Y ) ( flop_left_0 CLK ) ( flop_left_1 CLK ) + USE CLOCK"])
    if bad:
        nets.append(["- right_out ( right Y ) ( delay_0 A ) + USE CLOCK"])
        for index in range(3):
            nets.append([f"- delay_{index}_out ( delay_{index} Y ) ( delay_{index + 1} A ) + USE CLOCK"])
        nets.append(["- delay_3_out ( delay_3 Y ) ( flop_right_0 CLK ) ( flop_right_1 CLK ) + USE CLOCK"])
    elif slow:
        slow_loads = " ".join(f"( flop_slow_{index} CLK )" for index in range(4))
        nets.append([f"- right_out ( right Y ) ( flop_right_0 CLK ) ( flop_right_1 CLK ) {slow_loads} + USE CLOCK"])
    else:
        nets.append(["- right_out ( right Y ) ( flop_right_0 CLK ) ( flop_right_1 CLK ) + USE CLOCK"])

    # extraction refuses this hand-drawn wiring, so the clock tree check
    # reads copies without it and estimates the wires from placement.
    if not routed:
        nets = [[net[0]] for net in nets]

    lines.append(f"NETS {len(nets)} ;")
    for net in nets:
        net[-1] += " ;"
        lines += net
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    (HERE / "clock_tree_good.def").write_text(layout(bad=False))
    (HERE / "clock_tree_bad.def").write_text(layout(bad=True))
    (HERE / "clock_tree_good_unrouted.def").write_text(layout(bad=False, routed=False))
    (HERE / "clock_tree_bad_unrouted.def").write_text(layout(bad=True, routed=False))
    (HERE / "clock_gate_bad.def").write_text(layout(bad=False, gated=True))
    (HERE / "clock_tree_slow_unrouted.def").write_text(layout(bad=False, routed=False, slow=True))
