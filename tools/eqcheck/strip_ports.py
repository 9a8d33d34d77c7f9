#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_ports.py    Netlist copy without the named output ports
# ----------------------------------------------------------------------------

import re
import sys


def strip(text, names):
    start = re.search(r"\bmodule\s+\S+\s*\(", text)
    close = text.index(";", start.end())
    header = text[start.end():close]
    ports = [port.strip() for port in header.rstrip().rstrip(")").split(",")]
    kept = [port for port in ports if port not in names]
    text = text[:start.end()] + ", ".join(kept) + ")" + text[close:]

    # the port becomes a plain net, so its drivers still connect
    for name in names:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire\1" + name + ";", text, count=1)
        if not count:
            sys.exit(f"strip_ports: no output {name}")
    return text


if __name__ == "__main__":
    source, target, *names = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(strip(text, names))
