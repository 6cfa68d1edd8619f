#!/usr/bin/env python3
"""Check that two abstracts of the block have the same outline and the same pins."""

import argparse
import sys


def fail(message):
    sys.exit(f"compare_lef: {message}")


def read_macro(path):
    """Outline statements and {pin: (direction, use, sorted shapes)} of the one MACRO in path."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    statements = [statement.split() for statement in text.replace(";", " ;\n").splitlines()]
    statements = [words for words in statements if words and not words[0].startswith("#")]

    macros = [words[1] for words in statements if words[0] == "MACRO"]
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, expected one")

    outline = {"SIZE": None, "ORIGIN": None, "FOREIGN": None}
    pins = {}
    pin = None
    layer = None
    depth = []
    for words in statements:
        keyword = words[0]
        if keyword == "PIN" and not depth:
            pin = words[1]
            if pin in pins:
                fail(f"{path}: pin {pin} twice")
            pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
            depth = ["PIN"]
        elif keyword == "END" and depth == ["PIN"] and len(words) > 1 and words[1] == pin:
            depth = []
            pin = None
        elif keyword == "OBS" and not depth:
            depth = ["OBS"]
        elif keyword == "END" and depth == ["OBS"]:
            depth = []
        elif keyword == "PORT" and depth == ["PIN"]:
            depth = ["PIN", "PORT"]
            layer = None
        elif keyword == "END" and depth == ["PIN", "PORT"]:
            depth = ["PIN"]
        elif depth == ["PIN"] and keyword in ("DIRECTION", "USE"):
            pins[pin][keyword] = " ".join(words[1:-1])
        elif depth == ["PIN", "PORT"] and keyword == "LAYER":
            layer = words[1]
        elif depth == ["PIN", "PORT"] and keyword in ("RECT", "POLYGON", "VIA"):
            if layer is None and keyword != "VIA":
                fail(f"{path}: pin {pin} has a {keyword} before any LAYER")
            try:
                numbers = tuple(round(float(word), 4) for word in words[1:-1] if word not in ("MASK", "ITERATE"))
            except ValueError:
                numbers = tuple(words[1:-1])
            pins[pin]["shapes"].append((layer, keyword, numbers))
        elif not depth and keyword in outline:
            outline[keyword] = " ".join(words[1:-1])
    if depth:
        fail(f"{path}: {' '.join(depth)} not closed at the end of the file")
    if outline["SIZE"] is None:
        fail(f"{path}: no SIZE")
    if not pins:
        fail(f"{path}: no pins")
    for entry in pins.values():
        entry["shapes"].sort()
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other")
    args = parser.parse_args()

    base_outline, base_pins = read_macro(args.base)
    other_outline, other_pins = read_macro(args.other)

    differences = []
    for keyword in base_outline:
        if base_outline[keyword] != other_outline[keyword]:
            differences.append(f"{keyword}: {base_outline[keyword]} against {other_outline[keyword]}")
    for pin in sorted(set(base_pins) - set(other_pins)):
        differences.append(f"pin {pin} only in {args.base}")
    for pin in sorted(set(other_pins) - set(base_pins)):
        differences.append(f"pin {pin} only in {args.other}")
    for pin in sorted(set(base_pins) & set(other_pins)):
        for key in ("DIRECTION", "USE", "shapes"):
            if base_pins[pin][key] != other_pins[pin][key]:
                differences.append(f"pin {pin}: {key.lower()} {base_pins[pin][key]} against {other_pins[pin][key]}")

    print(f"outline SIZE {base_outline['SIZE']}, {len(base_pins)} pins in {args.base}, "
          f"{len(other_pins)} in {args.other}")
    if differences:
        for line in differences[:20]:
            print(line)
        if len(differences) > 20:
            print(f"and {len(differences) - 20} more")
        fail(f"the abstracts differ in {len(differences)} place{'' if len(differences) == 1 else 's'}")
    print("same outline and pins")


if __name__ == "__main__":
    main()
