import argparse
import hashlib
import sys

# Nets of two DEFs compared by their connections and by their routing, against the nets that an ECO stage
# freed: what the router moved besides them is listed by name.


def read_nets(path):
    nets = {}
    inside = False
    name, lines = None, []
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"rerouted nets: {error}")
    with stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                name, lines = line.split()[1], []
            lines.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(lines)
                head, _, routing = text.partition("+ ROUTED")
                nets[name.replace("\\", "")] = (hashlib.sha256(head.encode()).hexdigest(),
                                                hashlib.sha256(routing.encode()).hexdigest())
    if not inside or not nets:
        sys.exit(f"rerouted nets: {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--freed", required=True, help="nets that the ECO stage freed, one a line")
    args = parser.parse_args()
    try:
        freed = {line.strip().replace("\\", "") for line in open(args.freed) if line.strip()}
    except OSError as error:
        sys.exit(f"rerouted nets: {error}")
    if not freed:
        sys.exit(f"rerouted nets: {args.freed} names no net")
    base, changed = read_nets(args.base), read_nets(args.changed)
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    connected = sorted(n for n in base if n in changed and base[n][0] != changed[n][0])
    rerouted = sorted(n for n in base if n in changed and base[n][1] != changed[n][1])
    moved = [n for n in rerouted if n not in freed]
    print(f"nets added\t{len(added)}\t{' '.join(added)}")
    print(f"nets removed\t{len(removed)}\t{' '.join(removed)}")
    print(f"connections changed\t{len(connected)}")
    print(f"routing changed\t{len(rerouted)}")
    print(f"moved by the router, not freed\t{len(moved)}\t{' '.join(moved)}")
    if removed:
        sys.exit("rerouted nets: the change removes nets")


if __name__ == "__main__":
    main()
