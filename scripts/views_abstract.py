import sys

import klayout.db as db

DBU = 1000


def tech_layers(path):
    layers = []
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                current = words[1]
            elif current and len(words) >= 2 and words[0] == "TYPE":
                layers.append((current, words[1]))
                current = None
            elif words[:1] == ["END"]:
                current = None
    return layers


def box(words, line):
    if len(words) != 6 or words[5] != ";":
        raise SystemExit(f"FAIL unparsed line in the abstract: {line.strip()}")
    x0, y0, x1, y1 = (round(float(value) * DBU) for value in words[1:5])
    return db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_abstract(path, top):
    size = None
    pins = {}
    supply = {}
    obstructions = {}
    in_macro = False
    section = None
    pin = None
    use = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "MACRO":
                in_macro = words[1] == top
                continue
            if not in_macro:
                continue
            if head == "END":
                if len(words) == 1 and section in ("port", "obs"):
                    section = "pin" if section == "port" else None
                elif len(words) == 2 and words[1] == pin and section == "pin":
                    section = None
                elif len(words) == 2 and words[1] == top:
                    in_macro = False
                else:
                    raise SystemExit(f"FAIL unparsed line in the abstract: {line.strip()}")
            elif head == "SIZE":
                size = db.Box(0, 0, round(float(words[1]) * DBU), round(float(words[3]) * DBU))
            elif head == "PIN":
                section, pin, use = "pin", words[1], None
            elif head == "USE" and section == "pin":
                use = words[1]
            elif head == "PORT":
                section = "port"
            elif head == "OBS":
                section = "obs"
            elif head == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif head == "RECT" and section in ("port", "obs"):
                shape = box(words, line)
                if section == "obs":
                    obstructions.setdefault(layer, []).append(shape)
                else:
                    pins.setdefault(layer, []).append(shape)
                    if use in ("POWER", "GROUND"):
                        supply.setdefault(layer, []).append(shape)
            elif section in ("port", "obs"):
                raise SystemExit(f"FAIL unparsed line in the abstract: {line.strip()}")
    if size is None:
        raise SystemExit(f"FAIL no macro {top} with a size in {path}")
    return size, pins, supply, obstructions


def region(boxes):
    result = db.Region()
    for item in boxes:
        result.insert(item)
    result.merge()
    return result


def main():
    lef_path, tech_path, report_path = sys.argv[1:4]
    top = sys.argv[4] if len(sys.argv) > 4 else "qrx"
    size, pins, supply, obstructions = read_abstract(lef_path, top)
    layers = tech_layers(tech_path)
    routing = [name for name, kind in layers if kind == "ROUTING"]
    pin_layers = [name for name in routing if name in pins]
    if not pin_layers:
        raise SystemExit(f"FAIL no pin on a routing layer in {lef_path}")

    # every routing layer up to the highest pin layer, and the cuts between
    names = [name for name, _ in layers]
    first = names.index(routing[0])
    last = names.index(pin_layers[-1])
    checked = [(name, kind) for name, kind in layers[first:last + 1] if kind in ("ROUTING", "CUT")]

    outline = region([size])
    area = size.area() / DBU ** 2
    lines = [f"abstract obstructions of {lef_path}: outline {size.width() / DBU:.3f} x {size.height() / DBU:.3f} um, "
             f"{len(checked)} layers from {checked[0][0]} to {checked[-1][0]}"]
    faults = 0
    for name, kind in checked:
        blocked = region(obstructions.get(name, []))
        pinned = region(pins.get(name, []))
        open_area = (outline - blocked - pinned).area() / DBU ** 2
        outside = (blocked - outline).area() / DBU ** 2
        over_supply = (blocked & region(supply.get(name, []))).area() / DBU ** 2
        detail = (f"{name}: obstructed {(blocked & outline).area() / DBU ** 2:.1f} of {area:.1f} um2, "
                  f"pins {pinned.area() / DBU ** 2:.1f} um2, open {open_area:.3f} um2")
        problems = []
        if open_area > 0:
            problems.append(f"{open_area:.3f} um2 of the outline neither obstructed nor pin")
        if outside > 0:
            problems.append(f"{outside:.3f} um2 of obstruction outside the outline")
        if over_supply > 0:
            problems.append(f"obstruction over {over_supply:.3f} um2 of supply pins")
        if problems:
            faults += 1
            lines.append(f"FAIL layer {detail}; " + "; ".join(problems))
        else:
            lines.append(f"layer {detail}")
    extra = sorted(set(obstructions) - {name for name, _ in checked})
    if extra:
        faults += 1
        lines.append(f"FAIL obstructions on layers outside the range: {' '.join(extra)}")
    lines.append("pass" if faults == 0 else f"FAIL abstract obstructions: {faults} layers")
    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("FAIL")) or lines[-1])
    sys.exit(0 if faults == 0 else 1)


if __name__ == "__main__":
    main()
