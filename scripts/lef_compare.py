"""Line comparison of two abstract LEF files"""

import argparse
import sys


def read_abstract(path):
    """Numbered lines of an abstract, without its comment lines"""
    with open(path, encoding="ascii") as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1)]
    lines = [(number, line) for number, line in lines if not line.lstrip().startswith("#")]
    words = [line.split() for _, line in lines]
    if not any(word[:1] == ["MACRO"] for word in words):
        raise ValueError(f"{path}: no MACRO statement")
    if ["END", "LIBRARY"] not in words:
        raise ValueError(f"{path}: no END LIBRARY, so the file is cut short")
    return lines


def context(lines, count):
    """The macro and the pin or obstruction block around the first count lines"""
    macro, block = "", ""
    for _, line in lines[:count]:
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro, block = f"macro {words[1]}", ""
        elif words[:1] == ["PIN"] and len(words) > 1:
            block = f"pin {words[1]}"
        elif words == ["OBS"]:
            block = "obstructions"
        elif words == ["END"] and block == "obstructions":
            block = ""
        elif block.startswith("pin ") and words == ["END", block[4:]]:
            block = ""
    return ", ".join(name for name in (macro, block) if name) or "the header"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    arguments = parser.parse_args()

    # Read both abstracts
    try:
        base = read_abstract(arguments.base)
        print(f"lef_compare: read {arguments.base}, {len(base)} lines without comments")
        revised = read_abstract(arguments.revised)
        print(f"lef_compare: read {arguments.revised}, {len(revised)} lines without comments")
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"lef_compare: FAIL, {error}")
        return 1

    # Compare line by line. Comment lines are left out: the layout tool
    # stamps its own version into one at the top, and none holds a shape.
    end = ("end", "(no more lines)")
    for index in range(max(len(base), len(revised))):
        base_number, before = base[index] if index < len(base) else end
        revised_number, after = revised[index] if index < len(revised) else end
        if before != after:
            print(f"lef_compare: FAIL, first difference in {context(base, index + 1)}")
            print(f"  base    line {base_number}: {before.strip()}")
            print(f"  revised line {revised_number}: {after.strip()}")
            return 1

    print(f"lef_compare: PASS, {len(base)} lines equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
