"""Writes the read-back table of the integration notes from readback.txt.

usage: readback_table.py READBACK_TXT > table.rst

Each mode and corner of the read-back gives one row a kind: the ports, the
worst figure on each side and the largest difference, view less layout.
The read-back's "input to output" rows are the resets' and are named so.
"""
import re
import sys

HEADER = """.. list-table::
   :header-rows: 1
   :widths: 8 8 28 8 12 12 24

   * - Mode
     - Corner
     - Kind
     - Ports
     - Layout
     - View
     - Largest difference"""

ROW = re.compile(r"^(input setup|input hold|clock to output, late|clock to output, early|input to output, late)"
                 r"\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([+-][\d.]+)\s+(\S+)$")


def main(path):
    rows = []
    mode = corner = None
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            section = re.match(r"^(func|shift), corner (SS|TT|FF)$", line)
            if section:
                mode, corner = section.groups()
                continue
            row = ROW.match(line)
            if row:
                if mode is None:
                    raise SystemExit(f"{path}: a row before any mode and corner: {line}")
                kind, ports, layout, view, largest, port = row.groups()
                kind = kind.replace("input to output", "reset to output")
                rows.append((mode, corner, kind, ports, layout, view, f"{largest} (``{port}``)"))
            elif mode is not None and re.match(r"^(input|clock|reset) ", line):
                raise SystemExit(f"{path}: a row that does not parse: {line}")
    if len(rows) != 30:
        raise SystemExit(f"{path}: {len(rows)} rows, not 5 kinds at 3 corners in 2 modes")
    print(HEADER)
    for row in rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    main(sys.argv[1])
