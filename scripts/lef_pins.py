#!/usr/bin/env python3
"""Abstract check of a level: its LEF has the outline and the pins of the released block's LEF.

usage: scripts/lef_pins.py REFERENCE.lef LEVEL.lef
       scripts/lef_pins.py --selftest REFERENCE.lef

Compared: the macro's CLASS, ORIGIN and SIZE, and for every pin its DIRECTION, USE and each port
shape (layer and rectangle). Obstructions are not compared. The self-test moves one pin of the
reference by one manufacturing grid step and by 1 um, drops one pin, and requires each to fail.
"""
import re
import sys
import tempfile


def parse(path):
    macro = None
    pins = {}
    header = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    with open(path) as text:
        for number, raw in enumerate(text, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second MACRO")
                macro = words[1]
            elif macro is None:
                continue
            elif key == "OBS":
                in_obs = True
            elif in_obs:
                if key == "END" and len(words) == 1:
                    in_obs = False
            elif key == "PIN":
                pin = words[1]
                if pin in pins:
                    raise ValueError(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"shapes": []}
            elif pin is not None:
                if key == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif key in ("DIRECTION", "USE"):
                    pins[pin][key] = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "END" and len(words) == 1:
                    in_port = False
                elif in_port and key == "LAYER":
                    layer = words[1]
                elif in_port and key == "RECT":
                    pins[pin]["shapes"].append((layer, tuple(round(float(v), 4) for v in words[1:5])))
                elif key in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                             "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR"):
                    pass
                elif in_port and key in ("VIA", "POLYGON", "CLASS"):
                    raise ValueError(f"{path}:{number}: port shape {key} is not read by this check")
                else:
                    raise ValueError(f"{path}:{number}: unread line in pin {pin}: {line}")
            elif key in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
                header[key] = " ".join(words[1:])
            elif key == "END" and len(words) == 2 and words[1] == macro:
                break
    if macro is None or not pins or "SIZE" not in header:
        raise ValueError(f"{path}: no macro with a size and pins")
    for name, pin in pins.items():
        pin["shapes"].sort()
    return macro, header, pins


def compare(reference, level):
    differences = []
    macro_a, header_a, pins_a = parse(reference)
    macro_b, header_b, pins_b = parse(level)
    if macro_a != macro_b:
        differences.append(f"macro {macro_b}, released {macro_a}")
    for key in ("CLASS", "ORIGIN", "SIZE"):
        if header_a.get(key) != header_b.get(key):
            differences.append(f"{key} {header_b.get(key)}, released {header_a.get(key)}")
    for name in sorted(set(pins_a) - set(pins_b)):
        differences.append(f"pin {name} missing")
    for name in sorted(set(pins_b) - set(pins_a)):
        differences.append(f"pin {name} not in the released block")
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        for key in ("DIRECTION", "USE"):
            if a.get(key) != b.get(key):
                differences.append(f"pin {name} {key} {b.get(key)}, released {a.get(key)}")
        if a["shapes"] != b["shapes"]:
            differences.append(f"pin {name} shapes {b['shapes'][:2]}, released {a['shapes'][:2]}")
    return macro_a, header_a, pins_a, differences


def check(reference, level):
    try:
        macro, header, pins, differences = compare(reference, level)
    except (OSError, ValueError) as error:
        print(f"LEF PINS FAIL: {error}")
        return 1
    for line in differences[:20]:
        print(f"lef: {line}")
    if differences:
        print(f"LEF PINS FAIL: {len(differences)} differences from {reference}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"lef: {macro} {header['SIZE']}, {len(pins)} pins and {shapes} pin shapes equal to {reference}")
    print("LEF PINS PASS")
    return 0


def spoil(reference, how):
    """A copy of the reference with one signal pin moved or dropped."""
    with open(reference) as text:
        lines = text.read().split("\n")
    target = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*PIN (\S+)", line)
        if match and match.group(1) not in ("VDD", "VSS") and target is None:
            target = index
    if target is None:
        raise ValueError("no signal pin to spoil")
    end = next(i for i in range(target, len(lines)) if re.match(r"\s*END " + re.escape(lines[target].split()[1]) + r"\s*$", lines[i]))
    if how == "drop":
        del lines[target:end + 1]
    else:
        step = {"grid": 0.001, "micron": 1.0}[how]
        for index in range(target, end):
            match = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)", lines[index])
            if match:
                x0, x1 = float(match.group(2)) + step, float(match.group(4)) + step
                lines[index] = f"{match.group(1)}{x0:.4f} {match.group(3)} {x1:.4f} {match.group(5)}{match.group(6)}"
                break
        else:
            raise ValueError("the pin to move has no RECT")
    handle = tempfile.NamedTemporaryFile("w", suffix=".lef", delete=False)
    handle.write("\n".join(lines))
    handle.close()
    return handle.name


def selftest(reference):
    if check(reference, reference) != 0:
        print("LEF PINS SELFTEST FAIL: the reference against itself does not pass")
        return 1
    missed = 0
    for how in ("grid", "micron", "drop"):
        path = spoil(reference, how)
        status = check(reference, path)
        print(f"{'caught' if status else 'MISSED'} {how}")
        missed += status == 0
    if missed:
        print(f"LEF PINS SELFTEST FAIL: {missed} spoiled abstracts passed")
        return 1
    print("LEF PINS SELFTEST PASS: a pin moved by one grid step, by 1 um, and a dropped pin each fail")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--selftest":
        sys.exit(selftest(sys.argv[2]))
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(check(sys.argv[1], sys.argv[2]))
