#!/usr/bin/env python3
"""Split of sign-off's power figure over the clock network, registers, combinational logic and the
register files, from the per-instance table of its power check (power/instances.tsv).

power_split.py INSTANCES_TSV

Clock network: clock tree buffers and inverters, the register files' clock buffers and the clock
gates. Registers: flops and latches. Register files: the macros, as their timing views give them;
sign-off's own figure adds the power that its configuration states for them (power.macro_mw), which
the table does not. Combinational logic: the rest, with hold buffers, repair buffers and tie cells
shown inside it, and the spare cells of every group (names spare_*). Fails on a file without the expected
columns, a line it can't read, or no instance."""
import csv
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    groups = {}
    inside = {}
    count = 0
    with open(sys.argv[1]) as file:
        reader = csv.DictReader(file, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"power_split: FAIL {sys.argv[1]} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                total = float(row["total_w"])
                parts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
            except (TypeError, ValueError):
                sys.exit(f"power_split: FAIL can't read the line of {row.get('instance')}")
            name, cell = row["instance"], row["cell"]
            count += 1
            if cell.startswith("fakeregfile"):
                group = "register files"
            elif name.startswith("clkbuf_") or cell.startswith("ICG"):
                group = "clock network"
            elif re.match(r"^(SDF|DFF|DHL|DLL)", cell):
                group = "registers"
            else:
                group = "combinational logic"
                kind = ("hold buffers" if re.match(r"^hold\d+$", name) else
                        "repair buffers" if re.match(r"^(rebuffer|load_slew|wire|max_cap|fanout)\d+$", name) else
                        "tie cells" if cell.startswith("TIE") else None)
                if kind:
                    inside.setdefault(kind, [0.0, 0.0, 0.0, 0.0, 0])
                    entry = inside[kind]
                    for index, value in enumerate(parts + [total]):
                        entry[index] += value
                    entry[4] += 1
            if name.startswith("spare_"):
                inside.setdefault("spare cells", [0.0, 0.0, 0.0, 0.0, 0])
                entry = inside["spare cells"]
                for index, value in enumerate(parts + [total]):
                    entry[index] += value
                entry[4] += 1
            groups.setdefault(group, [0.0, 0.0, 0.0, 0.0, 0])
            entry = groups[group]
            for index, value in enumerate(parts + [total]):
                entry[index] += value
            entry[4] += 1
    if count == 0:
        sys.exit(f"power_split: FAIL no instance in {sys.argv[1]}")
    whole = sum(entry[3] for entry in groups.values())
    print(f"{'group':28} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    for group in ("clock network", "registers", "combinational logic", "register files"):
        # the register files' line holds their timing views' power alone
        entry = groups.get(group, [0.0, 0.0, 0.0, 0.0, 0])
        print(f"{group:28} {entry[4]:9d} {entry[0] * 1e3:9.2f} {entry[1] * 1e3:9.2f} {entry[2] * 1e3:9.2f} "
              f"{entry[3] * 1e3:9.2f} {100 * entry[3] / whole:5.1f}%")
    for kind in ("hold buffers", "repair buffers", "tie cells"):
        entry = inside.get(kind, [0.0, 0.0, 0.0, 0.0, 0])
        print(f"  of which {kind:17} {entry[4]:9d} {entry[0] * 1e3:9.2f} {entry[1] * 1e3:9.2f} {entry[2] * 1e3:9.2f} "
              f"{entry[3] * 1e3:9.2f} {100 * entry[3] / whole:5.1f}%")
    entry = inside.get("spare cells", [0.0, 0.0, 0.0, 0.0, 0])
    print(f"{'spare cells, in all groups':28} {entry[4]:9d} {entry[0] * 1e3:9.2f} {entry[1] * 1e3:9.2f} "
          f"{entry[2] * 1e3:9.2f} {entry[3] * 1e3:9.2f} {100 * entry[3] / whole:5.1f}%")
    print(f"{'all':28} {count:9d} {'':9} {'':9} {'':9} {whole * 1e3:9.2f}")


if __name__ == "__main__":
    main()
