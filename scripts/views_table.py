#!/usr/bin/env python3
import csv
import sys

KINDS = [("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")]
INTERFACES = [("ref", "reference stream"), ("org", "original stream"), ("job", "job port"), ("res", "result port"),
              ("ring_in", "ring"), ("ring_out", "ring"), ("scan", "scan")]


def read(path):
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            for check in ("setup", "hold"):
                block, model = row[f"block_{check}"], row[f"model_{check}"]
                if "none" in (block, model):
                    continue
                rows.append((row["interface"], row["direction"], check, float(block), float(model)))
    if not rows:
        sys.exit(f"views_table: {path} has no port check timed on both sides")
    return rows


def table(header, body):
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return "\n".join(text + [rule])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_table.py COMPARE_SS_TSV COMPARE_FF_TSV")
    corners = {"SS": read(sys.argv[1]), "FF": read(sys.argv[2])}

    # MODEL AGAINST BLOCK
    body = []
    for direction, check in KINDS:
        line = [f"{direction}s, {check}"]
        for rows in corners.values():
            differences = [model - block for _, d, c, block, model in rows if (d, c) == (direction, check)]
            line += [f"{max(differences):+.2f}", f"{min(differences):+.2f}"]
        body.append(line)
    print(table(["model minus block (ps)", "SS largest", "SS smallest", "FF largest", "FF smallest"], body))
    print()

    # WORST SLACKS
    body = []
    for interface, title in INTERFACES:
        for kind_direction, check in KINDS:
            line = [f"{title} {kind_direction}s, {check}"]
            found = False
            for rows in corners.values():
                chosen = [(block, model) for i, d, c, block, model in rows if (i, d, c) == (interface, kind_direction, check)]
                if chosen:
                    found = True
                    line += [f"{min(block for block, _ in chosen):.2f}", f"{min(model for _, model in chosen):.2f}"]
                else:
                    line += ["\\-", "\\-"]
            if found:
                body.append(line)
    print(table(["worst port slack (ps)", "block SS", "model SS", "block FF", "model FF"], body))


if __name__ == "__main__":
    main()
