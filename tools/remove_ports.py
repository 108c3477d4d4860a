"""Copy a flat netlist with some output ports turned into inner wires.

The equivalence check compares the design without its scan outputs, which the
reference lacks: each named port leaves the port list and its declaration
becomes a wire, so the cells that drove it stay as they are.
"""
import re
import sys


def remove_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\(([^;]*)\)\s*;", text)
    if not header:
        sys.exit("no module header in the netlist")
    listed = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in listed:
            sys.exit(f"port {port} not found in the netlist")
    kept = ",\n    ".join(name for name in listed if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, declared = re.subn(r"\boutput(\s*(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;",
                                 r"wire\1" + port + ";", text, count=1)
        if not declared:
            sys.exit(f"output {port} not declared in the netlist")
    return text


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(remove_ports(text, ports))


if __name__ == "__main__":
    main()
