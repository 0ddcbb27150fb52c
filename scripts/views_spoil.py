#!/usr/bin/env python3
import csv
import re
import sys


def closest_check(table):
    best = None
    with open(table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            for check in ("setup", "hold"):
                block, model = row[f"block_{check}"], row[f"model_{check}"]
                if "none" in (block, model):
                    continue
                difference = float(model) - float(block)
                if best is None or difference > best[0]:
                    best = (difference, row["port"], check)
    if best is None:
        sys.exit(f"views_spoil: {table} has no port check timed on both sides")
    return best


def pin_block(text, port):
    start = text.find(f'    pin("{port}") {{')
    if start < 0:
        sys.exit(f"views_spoil: {port} is not in the model")
    end = text.find("\n    }\n", start)
    return start, end


def shift_values(group, kind, delta):
    def shift(match):
        values = ",".join(f"{float(value) + delta:.5f}" for value in match.group(2).split(","))
        return match.group(1) + values

    pattern = kind + r'\((?:scalar|template_1)\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("'
    shifted, count = re.subn("(" + pattern + r')([^"]*)', shift, group)
    return shifted, count


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: views_spoil.py COMPARE_TSV MODEL_PREFIX DELTA_PS OUT_PREFIX")
    table, prefix, delta, out_prefix = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    difference, port, check = closest_check(table)
    models = {side: open(f"{prefix}_{side}.lib").read() for side in ("max", "min")}
    start, end = pin_block(models["max"], port)
    direction = re.search(r"direction : (\w+);", models["max"][start:end]).group(1)

    # An input's constraint falls by delta in both models; an output's late arc falls in the late
    # model and its early arc rises in the early one
    if direction == "input":
        sides, kinds, sign = ("max", "min"), ("rise_constraint", "fall_constraint"), -1.0
        timing_type = f"{check}_rising"
    else:
        sides, kinds = (("max",), ("cell_rise", "cell_fall")) if check == "setup" else (("min",), ("cell_rise", "cell_fall"))
        sign = -1.0 if check == "setup" else 1.0
        timing_type = "rising_edge"

    for side in sides:
        text = models[side]
        start, end = pin_block(text, port)
        block = text[start:end]
        groups = re.split(r"(?=\n      timing\(\) \{)", block)
        total = 0
        for index, group in enumerate(groups):
            if f"timing_type : {timing_type};" not in group:
                continue
            for kind in kinds:
                group, count = shift_values(group, kind, sign * delta)
                total += count
            groups[index] = group
        if total == 0:
            sys.exit(f"views_spoil: {port} has no {timing_type} arc in the {side} model")
        models[side] = text[:start] + "".join(groups) + text[end:]

    for side, text in models.items():
        with open(f"{out_prefix}_{side}.lib", "w") as stream:
            stream.write(text)
    print(f"views_spoil: {port} {check} ({direction}) moved {delta:g} ps ahead; "
          f"the model was {difference:+.2f} ps from the block there")


if __name__ == "__main__":
    main()
