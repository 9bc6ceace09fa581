#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys


def drop_outputs(text, names):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for name in names:
        header, count = re.subn(r",\s*\b%s\b" % re.escape(name), "", header)
        if count != 1:
            raise SystemExit(f"port {name} not found in the module header")
        body, count = re.subn(r"\boutput(\s*(\[[^\]]*\])?\s*)\b%s\s*;" % re.escape(name),
                              r"wire\1%s;" % name, body, count=1)
        if count != 1:
            raise SystemExit(f"output declaration of {name} not found")
    return header + body


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drop_outputs.py IN.v OUT.v PORT...")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_outputs(text, names))


if __name__ == "__main__":
    main()
