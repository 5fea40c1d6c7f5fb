#!/usr/bin/env python3
"""Writes the A0 planted faults again for the B0 copy of the RTL (build/b0/rtl), under tests/faults_b0.

Each patch keeps its description and hunks, with a line that names its source, and the file paths of
the copy. The A0 threshold fault is left out: the B0 copy has a fault of its own there.
"""
import pathlib
import re

SOURCE = pathlib.Path("tests/faults")
TARGET = pathlib.Path("tests/faults_b0")
LEFT_OUT = {"ready_threshold.patch"}


def main():
    TARGET.mkdir(exist_ok=True)
    written = 0
    for source in sorted(SOURCE.glob("*.patch")):
        if source.name in LEFT_OUT:
            continue
        text = source.read_text()
        head, separator, body = text.partition("\n\n")
        body = re.sub(r"^(---|\+\+\+) ([ab])/rtl/", r"\1 \2/build/b0/rtl/", body, flags=re.M)
        note = f"(written by scripts/faults_b0.py from {source} for the B0 copy)"
        (TARGET / source.name).write_text(f"{head}\n{note}{separator}{body}")
        written += 1
    print(f"faults_b0: {written} patches written to {TARGET}")


if __name__ == "__main__":
    main()
