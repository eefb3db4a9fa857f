"""Copy a hand-off Liberty model with one setup arc moved, for the read-back check to fail on.

Run as: python3 tests/cases/shifted_arc.py MODEL PORT SHIFT_PS OUTPUT
"""

import re
import sys


def main():
    model, port, shift, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(model) as file:
        text = file.read()

    # The first rise constraint of the port's setup arc
    pin = text.find(f'pin("{port}")')
    if pin < 0:
        sys.exit(f"shifted_arc: no pin {port} in {model}")
    arc = text.find("timing_type : setup_rising;", pin)
    value = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)').search(text, arc)
    if arc < 0 or value is None or text.find("pin(", pin + 1, value.start()) >= 0:
        sys.exit(f"shifted_arc: pin {port} has no scalar setup_rising arc in {model}")
    old = float(value.group(1))
    text = text[:value.start(1)] + f"{old + shift:.5f}" + text[value.end(1):]

    with open(output, "w") as file:
        file.write(text)
    print(f"shifted_arc: {port} setup_rising rise {old:.3f} ps -> {old + shift:.3f} ps in {output}")


if __name__ == "__main__":
    main()
