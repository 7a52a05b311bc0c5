"""Copies a gate netlist with the named ports of its first module turned into inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\)\s*;", text, re.S)
kept = [name for name in re.split(r"\s*,\s*", header[1].strip()) if name.strip("\\ ") not in ports]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
for port in ports:
    text, count = re.subn(rf"^(\s*)(?:output|input)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"{source}: no declaration of port {port}")
open(target, "w").write(text)
