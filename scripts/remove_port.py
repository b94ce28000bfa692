#!/usr/bin/env python3
"""Copy of a flat Verilog netlist in which an output port of the top becomes an inner wire."""
import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"remove_port: {port} is no port of the top")
    kept = ", ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text,
                          count=1, flags=re.M)
    if not count:
        sys.exit(f"remove_port: no output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
