import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, def_statements, read_lef, read_settings  # noqa: E402
from eco_patch import PatchError, plain, read_patch  # noqa: E402

REGIONS = ("uniform", "channel", "scheduler", "line_control")
FRAMES = ("u_fetch_next", "u_fetch_prev")


def type_of(master):
    return re.sub(r"_\d+$", "", master.replace("sg13g2_", "", 1))


# DEF
def read_components(path):
    components = {}
    for statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orientation": place.group(4) if place else None,
        }
    return components


def read_nets(path):
    net_of = {}
    members = defaultdict(list)
    for statement in def_statements(path, "NETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unparsed net: {statement[:80]}")
        name, rest = match.groups()
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+", 1)[0]):
            instance = instance.replace("\\", "")
            net_of[(instance, pin)] = name
            members[name].append((instance, pin))
    return net_of, members


def dbu_of(path):
    with open(path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise CheckError(f"{path} has no units")


# PLAN
def expected_spares(settings):
    cells = settings["spare_cells"]
    if not isinstance(cells, list) or len(cells) % 2:
        raise CheckError("spare_cells is no list of cells and counts")
    per_cluster = [(cells[i], int(cells[i + 1])) for i in range(0, len(cells), 2)]
    units = settings["spare_units"]
    columns, rows = (int(v) for v in settings["spare_uniform_grid"])
    clusters = {
        "uniform": columns * rows,
        "channel": len(FRAMES) * int(settings["spare_channel_clusters"]),
        "scheduler": units[0::2].count("scheduler") * int(settings["spare_scheduler_clusters"]),
        "line_control": units[0::2].count("line_control") * int(settings["spare_line_control_clusters"]),
    }
    prefix = settings["spare_prefix"]
    names = {}
    for region, count in clusters.items():
        for number in range(count):
            for master, copies in per_cluster:
                for k in range(copies):
                    names[f"{prefix}_{region}_{number}_{type_of(master)}_{k}"] = master
    return names, clusters


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--placed", help="DEF after detailed placement, whose spare locations must be kept")
    parser.add_argument("--patch", help="ECO patch file, whose use lines name the used spares")
    args = parser.parse_args()
    if args.patch and not args.placed:
        raise CheckError("--patch needs --placed, the DEF that holds the spares' places")

    settings = read_settings(args.settings)
    prefix = settings["spare_prefix"]
    tie_master = settings["spare_tie_cell"]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lef = read_lef([
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", settings["row_macro"] + ".lef"),
    ])
    components = read_components(args.layout)
    net_of, members = read_nets(args.layout)
    dbu = dbu_of(args.layout)
    wanted, clusters = expected_spares(settings)
    placed = read_components(args.placed) if args.placed else None

    name_pattern = re.compile(rf"{re.escape(prefix)}_({'|'.join(REGIONS)})_(\d+)_([a-z0-9]+)_(\d+)")
    failures = []
    spares = {}
    ties = {}
    for name, component in components.items():
        if not name.startswith(prefix + "_"):
            continue
        match = name_pattern.fullmatch(name)
        if not match:
            failures.append(f"{name} does not follow the spare naming rule")
            continue
        if component["master"] == tie_master and match.group(3) == type_of(tie_master):
            ties[name] = component
        else:
            spares[name] = component

    # USED SPARES
    # A used flop carries the register name that synthesis of the patched RTL gives it, and is filed here
    # under its spare name. Every name the patch gives is checked before any connection.
    uses = {}
    final_name = {}
    if args.patch:
        patch = read_patch(args.patch)
        uses = patch["uses"]
        for spare, use in uses.items():
            where = f"{args.patch}:{use['line']}"
            if spare not in wanted:
                failures.append(f"{where}: {spare} is no spare of the plan's count")
                continue
            flop = wanted[spare] == settings["scan_flop_cell"]
            if flop != (use["function"] == "register"):
                failures.append(f"{where}: {spare} ({wanted[spare]}) cannot take the function {use['function']}")
            if flop != (use["new_name"] is not None):
                failures.append(f"{where}: {spare} " + ("is a flop and needs the register name after 'as'" if flop
                                                        else "is no flop and keeps its name"))
            signal_pins = {p for p, s in lef.get(wanted[spare], {}).get("pins", {}).items()
                           if s["use"] not in ("POWER", "GROUND")}
            if set(use["pins"]) != signal_pins:
                failures.append(f"{where}: {spare} lists pins {sorted(use['pins'])}, "
                                f"its cell has {sorted(signal_pins)}")
            for pin, net in use["pins"].items():
                if net is None and lef[wanted[spare]]["pins"].get(pin, {}).get("direction") != "OUTPUT":
                    failures.append(f"{where}: {spare}/{pin} is an input and cannot be left open")
            if use["new_name"] is not None:
                if spare in components:
                    failures.append(f"{spare} is still in the layout under its spare name, not as {use['new_name']}")
                elif use["new_name"] not in components:
                    failures.append(f"{spare} is in the layout neither under its spare name nor as {use['new_name']}")
                else:
                    spares[spare] = components[use["new_name"]]
                    final_name[spare] = use["new_name"]
        for reconnect in patch["reconnects"]:
            where = f"{args.patch}:{reconnect['line']}"
            instance = reconnect["instance"]
            if instance in wanted or instance in final_name.values():
                failures.append(f"{where}: {instance} is a spare, whose pins its use line gives")
            elif instance not in components:
                failures.append(f"{where}: {instance} is not in the layout")
            elif plain(net_of.get((instance, reconnect["pin"]), "")) != reconnect["net"]:
                failures.append(f"{where}: {instance}/{reconnect['pin']} is on "
                                f"{net_of.get((instance, reconnect['pin']))}, not on {reconnect['net']}")
        known_nets = {plain(net) for net in members}
        for net, line in patch["nets"].items():
            if net not in known_nets:
                failures.append(f"{args.patch}:{line}: the new net {net} is not in the layout")
    spare_of = {name: spare for spare, name in final_name.items()}

    missing = sorted(set(wanted) - set(spares))
    extra = sorted(set(spares) - set(wanted))
    for name in missing:
        failures.append(f"{name} ({wanted[name]}) of the plan's count is missing")
    for name in extra:
        failures.append(f"{name} ({spares[name]['master']}) is not in the plan's count")
    for name, component in spares.items():
        if name in wanted and component["master"] != wanted[name]:
            failures.append(f"{name} is a {component['master']}, not a {wanted[name]}")

    # Row macro rows of each frame bound its channel; unit cells locate the unit clusters.
    frame_rows = defaultdict(set)
    row_height = int(lef[settings["row_macro"]]["size"][1] * dbu)
    for name, component in components.items():
        if component["master"] == settings["row_macro"]:
            for frame in FRAMES:
                if name.startswith(frame + "."):
                    frame_rows[frame].add(component["y"])
    channels = []
    for frame in FRAMES:
        rows = sorted(frame_rows[frame])
        if len(rows) != 2:
            raise CheckError(f"the row macros of {frame} form {len(rows)} rows, not 2")
        channels.append((rows[0] + row_height, rows[1]))
    units = settings["spare_units"]
    unit_cells = defaultdict(list)
    for name, component in components.items():
        for region, unit in zip(units[0::2], units[1::2]):
            if name.startswith(unit + ".") and component["x"] is not None:
                unit_cells[region].append((component["x"], component["y"]))
    reach = float(settings["spare_unit_reach"]) * dbu
    if args.patch:
        placed_net_of, placed_members = read_nets(args.placed)

    lines = [f"{'name':40s} {'type':8s} {'region':12s} {'x_um':>9s} {'y_um':>9s} status"]
    for name in sorted(spares, key=lambda n: (REGIONS.index(name_pattern.fullmatch(n).group(1)),
                                              int(name_pattern.fullmatch(n).group(2)), n)):
        component = spares[name]
        region, cluster = name_pattern.fullmatch(name).group(1, 2)
        master = component["master"]
        x, y = component["x"], component["y"]
        use = uses.get(name) if name in wanted else None
        instance = final_name.get(name, name)
        status = component["status"]
        if use is not None:
            status += f" used as {use['function']}" + (f" {instance}" if instance != name else "")
        lines.append(f"{name:40s} {type_of(master):8s} {region:12s} "
                     f"{x / dbu if x is not None else float('nan'):9.2f} {y / dbu if y is not None else float('nan'):9.2f} "
                     f"{status}")
        if component["status"] != "FIXED":
            failures.append(f"{name} is {component['status']}, not FIXED")
        if placed is not None:
            before = placed.get(name)
            if before is None:
                failures.append(f"{name} is not in {args.placed}")
            elif (before["x"], before["y"]) != (x, y):
                failures.append(f"{name} moved from ({before['x'] / dbu}, {before['y'] / dbu}) after detailed placement")
            elif args.patch and before["orientation"] != component["orientation"]:
                failures.append(f"{instance} is turned from {before['orientation']} to {component['orientation']} "
                                f"after detailed placement")
        if region == "channel" and y is not None and not any(low <= y < high for low, high in channels):
            failures.append(f"{name} at y = {y / dbu} um lies in no channel")
        if region in unit_cells and x is not None:
            nearest = min(math.hypot(x - ux, y - uy) for ux, uy in unit_cells[region])
            if nearest > reach:
                failures.append(f"{name} lies {nearest / dbu:.1f} um from the nearest cell of its unit")
        elif region in ("scheduler", "line_control"):
            failures.append(f"{name}: no placed cell of its unit was found")

        pins = lef.get(master, {}).get("pins")
        if not pins:
            failures.append(f"{name}: no LEF pins for {master}")
            continue
        cluster_prefix = f"{prefix}_{region}_{cluster}_"
        if use is not None:
            for pin, shape in pins.items():
                if shape["use"] in ("POWER", "GROUND") or pin not in use["pins"]:
                    continue
                net = net_of.get((instance, pin))
                if use["pins"][pin] is None:
                    others = [m for m in members.get(net, []) if m != (instance, pin)]
                    if others:
                        failures.append(f"{instance}/{pin} drives {others[0][0]}/{others[0][1]}, "
                                        f"though {args.patch} leaves it open")
                    continue
                if net is None or plain(net) != use["pins"][pin]:
                    failures.append(f"{instance}/{pin} is on {net}, not on {use['pins'][pin]} as {args.patch} says")
                    continue
                drivers = [(i, p) for i, p in members[net] if i in ties and p == "L_LO"]
                if drivers and (len(drivers) != 1 or not drivers[0][0].startswith(cluster_prefix)):
                    failures.append(f"{instance}/{pin} is on {net}, which a tie of another cluster drives")
            continue
        for pin, shape in pins.items():
            if shape["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if shape["direction"] == "OUTPUT":
                others = [m for m in members.get(net, []) if m != (name, pin)]
                if others:
                    failures.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
                continue
            if net is None:
                failures.append(f"{name}/{pin} floats")
                continue
            drivers = [(i, p) for i, p in members[net] if i in ties and p == "L_LO"]
            if len(drivers) != 1 or not drivers[0][0].startswith(cluster_prefix):
                failures.append(f"{name}/{pin} is on {net}, which no tie of its cluster drives")

    for name, component in ties.items():
        if component["status"] != "FIXED":
            failures.append(f"{name} is {component['status']}, not FIXED")
        net = net_of.get((name, "L_LO"))
        loads = [m for m in members.get(net, []) if m != (name, "L_LO")]
        if not loads:
            # A tie whose every load is now in use stays in the base layers with nothing to drive.
            if args.patch:
                placed_net = placed_net_of.get((name, "L_LO"))
                before = [i for i, p in placed_members.get(placed_net, []) if (i, p) != (name, "L_LO")]
                if not before or not all(i in uses for i in before):
                    failures.append(f"{name} drives nothing, though some of its loads are not in use")
            else:
                failures.append(f"{name} drives nothing")
        cluster_prefix = name.rsplit("_", 2)[0] + "_"
        for instance, pin in loads:
            spare = spare_of.get(instance, instance)
            if spare not in spares or not spare.startswith(cluster_prefix):
                failures.append(f"{name} drives {instance}/{pin}, which is no spare of its cluster")

    by_type = Counter(type_of(c["master"]) for c in spares.values())
    by_region = Counter(name_pattern.fullmatch(n).group(1) for n in spares)
    if args.patch:
        used = [n for n in spares if n in uses and n in wanted]
        used_by_type = Counter(type_of(spares[n]["master"]) for n in used)
        used_by_region = Counter(name_pattern.fullmatch(n).group(1) for n in used)
        lines.append("")
        lines.append("type      cells  used  left")
        for kind, count in sorted(by_type.items()):
            lines.append(f"{kind:9s} {count:5d} {used_by_type[kind]:5d} {count - used_by_type[kind]:5d}")
        lines.append("")
        lines.append("region        clusters  cells  used  left")
        for region in REGIONS:
            lines.append(f"{region:13s} {clusters[region]:8d} {by_region[region]:6d} {used_by_region[region]:5d} "
                         f"{by_region[region] - used_by_region[region]:5d}")
        lines.append(f"{'all':13s} {sum(clusters.values()):8d} {len(spares):6d} {len(used):5d} "
                     f"{len(spares) - len(used):5d}   ties {len(ties)}")
        print("\n".join(lines))
        for failure in failures:
            print(f"FAIL  {failure}")
        if failures:
            print(f"spares: {len(failures)} problems, {len(spares)} of {len(wanted)} spares found, "
                  f"{len(uses)} used by {args.patch}, in {args.layout}")
            sys.exit(1)
        print(f"spares: {len(used)} spares used as {args.patch} says, the other {len(spares) - len(used)} "
              f"and {len(ties)} ties in place, tied and open in {args.layout}")
        return
    lines.append("")
    lines.append("type      cells")
    for kind, count in sorted(by_type.items()):
        lines.append(f"{kind:9s} {count:5d}")
    lines.append("")
    lines.append("region        clusters  cells")
    for region in REGIONS:
        lines.append(f"{region:13s} {clusters[region]:8d} {by_region[region]:6d}")
    lines.append(f"{'all':13s} {sum(clusters.values()):8d} {len(spares):6d}   ties {len(ties)}")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"spares: {len(failures)} problems, {len(spares)} of {len(wanted)} spares found in {args.layout}")
        sys.exit(1)
    print(f"spares: all {len(spares)} spares and {len(ties)} ties in place, tied and open in {args.layout}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, CheckError, PatchError) as error:
        print(f"spares: cannot check: {error!r}", file=sys.stderr)
        sys.exit(2)
