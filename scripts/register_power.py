#!/usr/bin/env python3
"""Power of the registers on the free clock by register group, against the
share of workload cycles on which each group loads."""

import argparse
import math
import re
import sys

CLOCK_PIN = "CLK"
CLOCK_OUTPUT_PINS = {"Y", "GCLK"}
COUNTER_PREFIX = "ls_"

# A gate that synthesis inserts is named clockgate$_N, and every other gate
# in the record is one of the RTL's own.
SYNTHESIS_GATE = re.compile(r"^clockgate\$_\d+$")
GATE_DETAIL = re.compile(r"^behind the clock gate (\S+)$")


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error.strerror}")


def group_of(name):
    return re.sub(r"\[\d+\]", "", name)


def read_registers(path):
    registers = []
    skipped = {}
    with open_input(path, "register record") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: expected 6 tab-separated fields, found {len(fields)}")
            source, fate, instance, _pin, _polarity, detail = fields
            if not source or not re.match(r"^\w+$", fate):
                raise Failure(f"{path}:{number}: source or fate not understood")
            if fate != "kept":
                skipped[fate] = skipped.get(fate, 0) + 1
                continue
            if detail == "-":
                clock = "free"
            else:
                match = GATE_DETAIL.match(detail)
                if not match:
                    raise Failure(f"{path}:{number}: detail not understood: {detail}")
                clock = "synthesis" if SYNTHESIS_GATE.match(match.group(1)) else "rtl"
            registers.append({"source": source, "instance": unescape(instance), "clock": clock})
    if not registers:
        raise Failure(f"{path}: no kept register")
    return registers, skipped


def read_power(path):
    power = {}
    with open_input(path, "power report") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = {}
        for name in ("instance", "internal_w", "switching_w"):
            if name not in header:
                raise Failure(f"{path}:1: no column {name} in the header")
            columns[name] = header.index(name)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: expected {len(header)} tab-separated fields, found {len(fields)}")
            try:
                internal = float(fields[columns["internal_w"]])
                switching = float(fields[columns["switching_w"]])
            except ValueError:
                raise Failure(f"{path}:{number}: a power is not a number")
            if not (math.isfinite(internal) and math.isfinite(switching)):
                raise Failure(f"{path}:{number}: a power is not finite")
            power[unescape(fields[columns["instance"]])] = {"internal": internal, "switching": switching}
    if not power:
        raise Failure(f"{path}: no instance")
    return power


def read_def(path):
    components = set()
    nets = {}
    section = None
    name = None
    text = ""
    connecting = False
    seen = set()
    with open_input(path, "DEF") as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue

            if stripped.startswith("END "):
                if name is not None:
                    raise Failure(f"{path}:{number}: statement {name} not closed before {stripped}")
                if stripped != f"END {section.upper()}":
                    raise Failure(f"{path}:{number}: {stripped} in the {section} section")
                seen.add(section)
                section = None
                if seen == {"components", "nets"}:
                    break
                continue

            if name is None:
                match = re.match(r"^-\s+(\S+)\s*(.*)$", stripped)
                if not match:
                    raise Failure(f"{path}:{number}: line not parsed in the {section} section")
                name = unescape(match.group(1))
                text = match.group(2)
                connecting = True
            elif connecting:
                if stripped.startswith("+"):
                    connecting = False
                else:
                    text += " " + stripped
            if not stripped.endswith(";"):
                continue

            if section == "components":
                components.add(name)
            else:
                connections = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", connections).strip():
                    raise Failure(f"{path}:{number}: connections of net {name} not parsed")
                nets[name] = [(unescape(instance), pin) for instance, pin in pins]
            name = None
    if seen != {"components", "nets"}:
        raise Failure(f"{path}: no complete {' and '.join(sorted({'components', 'nets'} - seen))} section")
    return components, nets


def read_load_share(path, scope):
    words = {}
    with open_input(path, "load-share counts") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Failure(f"{path}:{number}: expected 7 tab-separated fields, found {len(fields)}")
            counter, word = fields[0], fields[1]
            try:
                bits, has_enable, cycles, loads, changes = (int(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a count is not a whole number")
            if not counter.startswith(scope) or bits <= 0 or cycles <= 0 or has_enable not in (0, 1) \
                    or not 0 <= loads <= cycles or not 0 <= changes < cycles:
                raise Failure(f"{path}:{number}: counts not understood")
            # A value that changes on more cycles than its enable allows
            # means that the bound enable is not the one of the RTL.
            if changes > loads:
                raise Failure(f"{path}:{number}: {word} changed on {changes} cycles but loaded on {loads}")
            parts = counter[len(scope):].split(".")
            while parts and not parts[-1].startswith(COUNTER_PREFIX):
                parts.pop()
            if not parts:
                raise Failure(f"{path}:{number}: no {COUNTER_PREFIX}* counter instance in {counter}")
            name = ".".join(parts[:-1] + [word])
            if name in words:
                raise Failure(f"{path}:{number}: {name} counted twice")
            words[name] = {"bits": bits, "has_enable": has_enable, "cycles": cycles,
                           "loads": loads, "changes": changes}
    if not words:
        raise Failure(f"{path}: no counts")
    return words


def new_sum():
    return {"bits": 0, "internal": 0.0, "leaf": 0.0}


def add(total, internal, leaf):
    total["bits"] += 1
    total["internal"] += internal
    total["leaf"] += leaf


def build(args):
    registers, skipped = read_registers(args.registers)
    power = read_power(args.power)
    components, nets = read_def(args.def_file)
    words = read_load_share(args.load_share, args.scope)

    clock_net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin == CLOCK_PIN:
                clock_net_of[instance] = net

    for where, table in ((args.power, power), (args.def_file, components)):
        missing = [r["instance"] for r in registers if r["instance"] not in table]
        if missing:
            raise Failure(f"{where}: {len(missing)} registers of the record missing, first {missing[0]}")

    # leaf clock drivers
    leaves = {}
    for register in registers:
        net = clock_net_of.get(register["instance"])
        if net is None:
            raise Failure(f"{args.def_file}: no net on {register['instance']} {CLOCK_PIN}")
        drivers = [pair for pair in nets[net] if pair[1] in CLOCK_OUTPUT_PINS and pair[0] != "PIN"]
        if len(drivers) != 1:
            raise Failure(f"{args.def_file}: clock net {net} of {register['instance']} has {len(drivers)} drivers")
        driver = drivers[0][0]
        if driver not in power:
            raise Failure(f"{args.power}: leaf clock driver {driver} missing")
        if driver not in leaves:
            sinks = [pair[0] for pair in nets[net] if pair != drivers[0]]
            leaves[driver] = {"power": power[driver]["internal"] + power[driver]["switching"],
                              "sinks": sinks, "clocks": set()}
        register["driver"] = driver
        leaves[driver]["clocks"].add(register["clock"])

    groups = {}
    rtl_gated = new_sum()
    for register in registers:
        leaf = leaves[register["driver"]]
        share = leaf["power"] / len(leaf["sinks"])
        internal = power[register["instance"]]["internal"]
        if register["clock"] == "rtl":
            add(rtl_gated, internal, share)
            continue
        group = groups.setdefault(group_of(register["source"]), {"free": new_sum(), "synthesis": new_sum()})
        add(group[register["clock"]], internal, share)

    # load share, over the bits of every word of the group
    counted = {}
    for name, word in words.items():
        counted.setdefault(group_of(name), []).append(word)
    for name, group in groups.items():
        members = counted.get(name)
        if not members:
            raise Failure(f"{args.load_share}: no counts for the free group {name}")
        bit_cycles = sum(w["bits"] * w["cycles"] for w in members)
        group["load"] = sum(w["bits"] * w["loads"] for w in members) / bit_cycles
        group["change"] = sum(w["bits"] * w["changes"] for w in members) / bit_cycles
        group["cycles"] = sorted({w["cycles"] for w in members})
        group["counted_bits"] = sum(w["bits"] for w in members)
        kept = group["free"]["bits"] + group["synthesis"]["bits"]
        if group["counted_bits"] < kept:
            raise Failure(f"{args.load_share}: {name} has {kept} flops kept but {group['counted_bits']} bits counted")
        if group["counted_bits"] > kept:
            print(f"register_power: {name}: {kept} flops kept, {group['counted_bits']} bits counted",
                  file=sys.stderr)
    for name in sorted(set(counted) - set(groups)):
        print(f"register_power: {name} counted but no free flop of it kept", file=sys.stderr)

    # leaf power that goes to sinks other than the kept flops (clock gates, macros)
    flops = {r["instance"] for r in registers}
    other = {"power": 0.0, "pins": 0}
    for leaf in leaves.values():
        if leaf["clocks"] - {"rtl"}:
            rest = [sink for sink in leaf["sinks"] if sink not in flops]
            other["power"] += leaf["power"] * len(rest) / len(leaf["sinks"])
            other["pins"] += len(rest)
    facts = {"free_leaves": sum(1 for leaf in leaves.values() if leaf["clocks"] - {"rtl"}),
             "other": other, "skipped": skipped,
             "cycles": sorted({c for g in groups.values() for c in g["cycles"]})}
    return groups, rtl_gated, facts


def microwatts(value):
    return f"{value * 1e6:.1f}"


def percent(value):
    return f"{100 * value:.2f}"


def saving(part, load):
    return (part["internal"] + part["leaf"]) * (1 - load)


TSV_HEADER = ["group", "bits", "internal (uW)", "leaf share (uW)", "load share (%)",
              "value change share (%)", "saving if gated (uW)", "bits gated by synthesis",
              "synthesis-gated internal (uW)", "synthesis-gated leaf share (uW)"]


def rows_of(groups, rtl_gated, other_below):
    def row(name, free, synthesis, load, change, estimate):
        return [name, str(free["bits"]), microwatts(free["internal"]), microwatts(free["leaf"]),
                "" if load is None else percent(load), "" if change is None else percent(change),
                "" if estimate is None else microwatts(estimate), str(synthesis["bits"]),
                microwatts(synthesis["internal"]), microwatts(synthesis["leaf"])]

    def summed(parts):
        total = new_sum()
        for part in parts:
            for key in total:
                total[key] += part[key]
        return total

    def weighted(members, key):
        bits = sum(g["free"]["bits"] + g["synthesis"]["bits"] for g in members)
        return sum((g["free"]["bits"] + g["synthesis"]["bits"]) * g[key] for g in members) / bits

    def power_of(group):
        return sum(group[part]["internal"] + group[part]["leaf"] for part in ("free", "synthesis"))

    ordered = sorted(groups.items(), key=lambda item: -power_of(item[1]))
    large = [(name, g) for name, g in ordered if power_of(g) >= other_below]
    small = [g for _, g in ordered if power_of(g) < other_below]

    rows = [row(name, g["free"], g["synthesis"], g["load"], g["change"], saving(g["free"], g["load"]))
            for name, g in large]
    if small:
        rows.append(row(f"other ({len(small)} groups under {other_below * 1e6:g} uW)",
                        summed(g["free"] for g in small), summed(g["synthesis"] for g in small),
                        weighted(small, "load"), weighted(small, "change"),
                        sum(saving(g["free"], g["load"]) for g in small)))
    members = [g for _, g in ordered]
    rows.append(row("total of the free-clock groups", summed(g["free"] for g in members),
                    summed(g["synthesis"] for g in members), weighted(members, "load"),
                    weighted(members, "change"), sum(saving(g["free"], g["load"]) for g in members)))
    rows.append(row("behind the RTL's clock gates", rtl_gated, new_sum(), None, None, None))
    everything = summed([summed(g[part] for g in members) for part in ("free", "synthesis")] + [rtl_gated])
    rows.append(row("all registers", everything, new_sum(), None, None, None))
    return rows


def write_tsv(path, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(TSV_HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


def write_rst(path, rows, facts, with_synthesis):
    columns = [0, 1, 2, 3, 4, 6] + ([7, 8, 9] if with_synthesis else [])
    lines = [".. list-table:: Registers on the free clock by group, power at TT on the workload",
             "   :header-rows: 1", ""]
    for row in [TSV_HEADER] + rows:
        cells = [row[column] for column in columns]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    cycles = " and ".join(str(c) for c in facts["cycles"])
    lines += [
        "",
        "The internal power is the flops' own, and the leaf share is the internal and switching power of "
        "the leaf clock driver of each flop (its output wire included) divided by the sinks of its net. "
        f"{facts['free_leaves']} leaf drivers clock the free flops, and "
        f"{microwatts(facts['other']['power'])} uW of theirs goes to {facts['other']['pins']} other sinks "
        "(clock gates and macros) and is in no row. The tree above the leaf drivers is in no row.",
        "",
        f"The load share is the loads over the clock cycles of the workload test ({cycles} cycles), summed "
        "over the bits of the group. A register that the RTL assigns on every cycle loads on every cycle. "
        "The saving if gated is (internal + leaf share) x (1 - load share), before the power of the added "
        "clock gates.",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="register record of synthesis")
    parser.add_argument("--power", required=True, help="power report by instance")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--load-share", required=True, help="counts from scripts/load_share.sv")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--scope", default="qrx_tb.dut.", help="path of the design in the counts")
    parser.add_argument("--other-below", type=float, default=2.0,
                        help="groups under this power (uW) are summed in one row of the list-table")
    args = parser.parse_args()

    try:
        groups, rtl_gated, facts = build(args)
        with_synthesis = any(g["synthesis"]["bits"] for g in groups.values())
        write_tsv(args.tsv, rows_of(groups, rtl_gated, 0.0))
        write_rst(args.rst, rows_of(groups, rtl_gated, args.other_below * 1e-6), facts, with_synthesis)
    except Failure as failure:
        print(f"register_power: {failure}", file=sys.stderr)
        sys.exit(1)

    free = sum(g["free"]["bits"] for g in groups.values())
    synthesis = sum(g["synthesis"]["bits"] for g in groups.values())
    skipped = ", ".join(f"{count} {fate}" for fate, count in sorted(facts["skipped"].items())) or "none"
    print(f"register_power: {len(groups)} groups, {free} free flops, {synthesis} gated by synthesis, "
          f"{rtl_gated['bits']} behind the RTL's gates; not kept: {skipped}; {args.tsv}, {args.rst}")


if __name__ == "__main__":
    main()
