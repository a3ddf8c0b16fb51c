"""Compare the pins of two abstracts of one block: outline, and each pin's
direction, use and shapes. Antenna figures are listed where they differ but do
not fail, since they follow the cells behind a pin.

usage: lef_pins.py A.lef B.lef
"""
import sys

PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END", "CLASS"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_abstract(path):
    macro = None
    outline = {}
    pins = {}
    antenna = {}
    pin = None
    layer = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if macro is None:
                if key == "MACRO":
                    macro = words[1]
                continue
            if pin is None:
                if key in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY"):
                    outline[key] = " ".join(words[1:])
                elif key == "PIN":
                    pin = words[1]
                    if pin in pins:
                        fail(f"{path}:{number}: pin {pin} given twice")
                    pins[pin] = {"shapes": []}
                    layer = None
                elif key in ("OBS", "END") and len(words) > 1 and words[1] == macro:
                    break
                continue
            if key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key.startswith("ANTENNA"):
                antenna.setdefault(pin, []).append(" ".join(words))
            elif key in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][key] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None or len(words) != 5:
                    fail(f"{path}:{number}: shape of pin {pin} not read: {line}")
                pins[pin]["shapes"].append((layer, *(round(float(v), 4) for v in words[1:])))
            elif key in PIN_WORDS:
                continue
            else:
                fail(f"{path}:{number}: line in pin {pin} not read: {line}")
    if macro is None:
        fail(f"{path}: no MACRO")
    if not pins:
        fail(f"{path}: no pins")
    for name, fields in pins.items():
        if not fields["shapes"]:
            fail(f"{path}: pin {name} has no shape")
        fields["shapes"].sort()
    return macro, outline, pins, antenna


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py A.lef B.lef")
    a_path, b_path = sys.argv[1:]
    a_macro, a_outline, a_pins, a_antenna = read_abstract(a_path)
    b_macro, b_outline, b_pins, b_antenna = read_abstract(b_path)
    faults = []
    if a_macro != b_macro:
        faults.append(f"macro {a_macro} against {b_macro}")
    for key in ("SIZE", "ORIGIN", "CLASS"):
        if a_outline.get(key) != b_outline.get(key):
            faults.append(f"{key} {a_outline.get(key)} against {b_outline.get(key)}")
    for name in sorted(set(a_pins) - set(b_pins)):
        faults.append(f"pin {name} only in {a_path}")
    for name in sorted(set(b_pins) - set(a_pins)):
        faults.append(f"pin {name} only in {b_path}")
    for name in sorted(set(a_pins) & set(b_pins)):
        a, b = a_pins[name], b_pins[name]
        for key in ("DIRECTION", "USE"):
            if a.get(key) != b.get(key):
                faults.append(f"pin {name} {key} {a.get(key)} against {b.get(key)}")
        if a["shapes"] != b["shapes"]:
            faults.append(f"pin {name} shapes {a['shapes']} against {b['shapes']}")
    antenna = sorted(n for n in set(a_antenna) | set(b_antenna) if a_antenna.get(n) != b_antenna.get(n))
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"lef pins: {len(a_pins)} and {len(b_pins)} pins, SIZE {a_outline.get('SIZE')}, "
          f"{len(faults)} differences, antenna figures differ on {len(antenna)} pins")
    for name in antenna[:10]:
        print(f"note  antenna of {name}: {a_antenna.get(name)} against {b_antenna.get(name)}")
    if faults:
        sys.exit(1)
    print("pass  the two abstracts have the same outline and the same pins")


if __name__ == "__main__":
    main()
