import argparse
import re
import sys


def fail(message):
    sys.exit(f"remove_ports: {message}")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        fail(f"{args.netlist} holds {len(modules)} modules, not one")
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        fail(f"no module header with a port list in {args.netlist}")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.ports:
        if port not in names:
            fail(f"{port} is not a port of {args.netlist}")
    kept = [name for name in names if name not in args.ports]
    body = text[header.end():]

    # The declaration keeps its range and becomes a wire, so the cells that drove the port still have a net.
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            fail(f"found {count} output declarations of {port} in {args.netlist}, not one")

    start = text[:header.start(1)]
    port_list = ",\n    ".join(kept)
    with open(args.output, "w") as handle:
        handle.write(f"{start}{port_list});{body}")


if __name__ == "__main__":
    main()
