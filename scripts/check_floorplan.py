import argparse
import os
import re
import sys
from fractions import Fraction

from eco_patch import PatchError, read_patch

ROW_FRAMES = ("u_fetch_prev", "u_fetch_next")
VECTOR_FRAME = "u_vec_store"
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal2"
BUFFERS = ("sg13g2_buf_",)
HOLD_CELLS = ("sg13g2_dlygate",)
NORTH_TAPS = (Fraction(1, 6), Fraction(1, 2), Fraction(5, 6))
SOUTH_TAPS = (Fraction(1, 4), Fraction(3, 4))

# Port patterns and their edge and band of the die
PIN_PLACES = (
    (r"row0_.*", "west", "north channel"),
    (r"row1_.*", "west", "south channel"),
    (r"(vec_.*|tc_.*|clk|rst_n)", "west", "center band"),
    (r"pix_.*", "east", None),
    (r"(pclk|presetn|psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr)", "south", "inner gap"),
    (r"(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])", "south", "inner gap"),
)


class CheckError(Exception):
    pass


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            match = re.fullmatch(r"set (\w+) (\S+|\{[^{}]*\})", stripped)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed setting: {stripped}")
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value[1:-1].split()
            else:
                settings[match.group(1)] = value
    return settings


def number(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    try:
        return Fraction(settings[name])
    except ValueError:
        raise CheckError(f"setting {name} = {settings[name]} is no number") from None


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as text:
            words = text.read().replace(";", " ; ").split()
        i = 0
        macro = None
        pin = None
        layer = None
        while i < len(words):
            word = words[i]
            if word in ("MACRO", "SITE") and words[i + 2] != ";":
                macro = {"size": None, "class": "SITE" if word == "SITE" else None, "pins": {}}
                macros[words[i + 1]] = macro
                pin = None
                i += 2
                continue
            if macro is not None:
                if word == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = words[i + 1]
                elif word == "SIZE":
                    macro["size"] = (Fraction(words[i + 1]), Fraction(words[i + 3]))
                elif word == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "rects": []}
                    macro["pins"][words[i + 1]] = pin
                elif pin is not None and word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif pin is not None and word == "USE":
                    pin["use"] = words[i + 1]
                elif pin is not None and word == "LAYER":
                    layer = words[i + 1]
                elif pin is not None and word == "RECT":
                    pin["rects"].append((layer, *[Fraction(w) for w in words[i + 1:i + 5]]))
                    i += 5
                    continue
                elif word == "END" and pin is not None and i + 1 < len(words) and words[i + 1] in macro["pins"]:
                    pin = None
                elif word == "OBS":
                    pin = None
            i += 1
    return macros


def pin_side(macro):
    """The edge of the unrotated macro that holds all its signal pins."""
    width, height = macro["size"]
    sides = set()
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            if y1 == 0:
                sides.add("south")
            elif y2 == height:
                sides.add("north")
            elif x1 == 0:
                sides.add("west")
            elif x2 == width:
                sides.add("east")
            else:
                sides.add("inside")
    if len(sides) != 1:
        raise CheckError(f"signal pins lie on {sorted(sides)}, not on one edge")
    return sides.pop()


def turned_side(side, orientation):
    flips = {
        "N": {},
        "FS": {"north": "south", "south": "north"},
        "FN": {"east": "west", "west": "east"},
        "S": {"north": "south", "south": "north", "east": "west", "west": "east"},
    }
    if orientation not in flips:
        raise CheckError(f"orientation {orientation} is not one of a macro's upright placements")
    return flips[orientation].get(side, side)


# DEF
def def_statements(path, section):
    with open(path) as text:
        content = text.read()
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", content, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    with open(path) as text:
        content = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", content, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no units or no rectangular die area")
    layout = {
        "dbu": int(units.group(1)),
        "die": tuple(int(v) for v in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
    }
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", content, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    for statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        layout["components"][name] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }

    for statement in def_statements(path, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unparsed pin: {statement[:80]}")
        name, net, rest = match.groups()
        ports = []
        for port in re.split(r"\+ PORT", rest):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layer and place:
                x, y = int(place.group(2)), int(place.group(3))
                ports.append((layer.group(1), x, y))
            elif layer or place:
                raise CheckError(f"pin {name} has a shape without a place")
        use = re.search(r"\+ USE (\S+)", rest)
        layout["pins"][name] = {"net": net, "ports": ports, "use": use.group(1) if use else "SIGNAL"}

    for statement in def_statements(path, "NETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unparsed net: {statement[:80]}")
        name, rest = match.groups()
        body = rest.split("+", 1)[0]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
    return layout


def read_pin_table(path, dbu):
    table = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            match = re.fullmatch(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                                 r"-pin_size \{\S+ \S+\} -placed_status", stripped)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed pin place: {stripped[:80]}")
            name, layer, x, y = match.groups()
            table[name] = (layer, round(float(x) * dbu), round(float(y) * dbu))
    if not table:
        raise CheckError(f"{path} places no pin")
    return table


def unescape(name):
    return name.replace("\\", "")


# CHECKS
class Checker:
    def __init__(self, settings, layout, start, macros, patch=None, pin_table=None):
        self.settings = settings
        self.patch = patch
        self.pin_table = pin_table
        self.layout = layout
        self.start = start
        self.macros = macros
        self.dbu = layout["dbu"]
        self.failures = []
        self.lines = []

    def expect(self, condition, message):
        self.lines.append(("pass" if condition else "FAIL") + "  " + message)
        if not condition:
            self.failures.append(message)

    def um(self, value):
        return Fraction(value, self.dbu)

    def macro_boxes(self, layout):
        boxes = {}
        for name, component in layout["components"].items():
            macro = self.macros.get(component["master"])
            if macro is None:
                raise CheckError(f"no LEF for {component['master']} of {name}")
            if macro["class"] != "BLOCK":
                continue
            if component["place"] is None:
                raise CheckError(f"macro {name} is not placed")
            x, y, orientation = component["place"]
            width, height = (int(v * self.dbu) for v in macro["size"])
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orientation)
        return boxes

    def core(self, layout):
        boxes = list(self.macro_boxes(layout).values())
        if "CoreSite" not in self.macros or self.macros["CoreSite"]["size"] is None:
            raise CheckError("the cell LEF has no CoreSite")
        height = int(self.macros["CoreSite"]["size"][1] * self.dbu)
        for x, y, count_x, count_y, step_x, step_y in layout["rows"]:
            boxes.append((x, y, x + count_x * step_x, y + height + (count_y - 1) * step_y, "N"))
        if not boxes:
            raise CheckError("no rows and no macros")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def check_outline(self):
        x1, y1, x2, y2 = self.layout["die"]
        width, height = x2 - x1, y2 - y1
        frozen = (number(self.settings, "die_width"), number(self.settings, "die_height"))
        self.expect((Fraction(width, self.dbu), Fraction(height, self.dbu)) == frozen,
                    f"die {self.um(width)} x {self.um(height)} um is the frozen {float(frozen[0])} x {float(frozen[1])} um")
        self.expect(Fraction(width, height) == Fraction("1.6"),
                    f"die {self.um(width)} x {self.um(height)} um is exactly 1.6 : 1 "
                    f"(ratio {float(Fraction(width, height)):.6f})")

    def check_utilization(self):
        target = Fraction("0.52")
        ceiling = number(self.settings, "core_utilization_max")
        cx1, cy1, cx2, cy2 = self.core(self.start)
        core_area = Fraction((cx2 - cx1) * (cy2 - cy1), self.dbu * self.dbu)
        used = Fraction(0)
        for name, component in self.start["components"].items():
            width, height = self.macros[component["master"]]["size"]
            used += width * height
        utilization = used / core_area
        self.expect(abs(utilization - target) <= Fraction(1, 200) and utilization <= ceiling,
                    f"starting utilization {float(utilization) * 100:.2f}% of a {float(core_area):.0f} um2 core "
                    f"is within 0.5 points of {float(target) * 100:.0f}% and at most {float(ceiling) * 100:.0f}%")

    def check_macros(self):
        boxes = self.macro_boxes(self.layout)
        cx1, cy1, cx2, cy2 = self.core(self.layout)
        row_macro = self.settings["row_macro"]
        vector_macro = self.settings["vector_macro"]
        side = {row_macro: pin_side(self.macros[row_macro]), vector_macro: pin_side(self.macros[vector_macro])}

        frames = {}
        for name, box in boxes.items():
            master = self.layout["components"][name]["master"]
            frame = next((f for f in ROW_FRAMES + (VECTOR_FRAME,) if f in name), None)
            self.expect(frame is not None, f"macro {name} belongs to a frame or the vector store")
            if frame is None:
                continue
            wanted = vector_macro if frame == VECTOR_FRAME else row_macro
            self.expect(master == wanted, f"macro {name} is a {wanted}")
            frames.setdefault(frame, []).append((name, box))
        self.expect(len(frames.get("u_fetch_prev", [])) == 6 and len(frames.get("u_fetch_next", [])) == 6
                    and len(frames.get(VECTOR_FRAME, [])) == 4,
                    "six row macros in each frame and four vector macros")

        middle = (cy1 + cy2) / 2
        for frame, half in (("u_fetch_prev", "north"), ("u_fetch_next", "south")):
            placed = frames.get(frame, [])
            in_half = all((b[1] >= middle) if half == "north" else (b[3] <= middle) for _, b in placed)
            self.expect(in_half, f"{frame} macros lie in the {half} half")
            rows = sorted({b[1] for _, b in placed})
            self.expect(len(rows) == 2, f"{frame} macros form two rows ({len(rows)} found)")
            if len(rows) != 2:
                continue
            outer_y = rows[1] if half == "north" else rows[0]
            for name, (x1, y1, x2, y2, orientation) in placed:
                outer = y1 == outer_y
                if outer:
                    edge_ok = y2 == cy2 if half == "north" else y1 == cy1
                    self.expect(edge_ok, f"{name} sits on the {half} core edge")
                wanted = {
                    ("north", True): self.settings["north_outer_orientation"],
                    ("north", False): self.settings["north_inner_orientation"],
                    ("south", True): self.settings["south_outer_orientation"],
                    ("south", False): self.settings["south_inner_orientation"],
                }[(half, outer)]
                def_orientation = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}[wanted]
                self.expect(orientation == def_orientation,
                            f"{name} is placed {orientation}, the floorplan's {wanted}")
                facing = turned_side(side[row_macro], orientation)
                toward = ("south" if outer else "north") if half == "north" else ("north" if outer else "south")
                self.expect(facing == toward, f"{name} has its pins on its {facing} edge, facing the {frame} channel")
            columns = sorted({b[0] for _, b in placed})
            self.expect(columns and columns[0] == cx1 and max(b[2] for _, b in placed) == cx2,
                        f"{frame} macro columns sit flush with the west and east core edges")

        vectors = frames.get(VECTOR_FRAME, [])
        for name, (x1, y1, x2, y2, orientation) in vectors:
            partners = [b for n, b in vectors if n != name and b[0] == x1]
            self.expect(len(partners) == 1, f"{name} has one partner in its column")
            if len(partners) != 1:
                continue
            partner = partners[0]
            toward = "north" if partner[1] > y1 else "south"
            facing = turned_side(side[vector_macro], orientation)
            self.expect(facing == toward, f"{name} has its pins on its {facing} edge, facing its partner")
        if vectors:
            self.expect(min(b[0] for _, b in vectors) == cx1, "the vector macros sit at the west core edge")

    def check_halos(self):
        halo_x = int(number(self.settings, "macro_halo_x") * self.dbu)
        halo_y = int(number(self.settings, "macro_halo_y") * self.dbu)
        boxes = self.macro_boxes(self.layout)
        zones = [(x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y, name) for name, (x1, y1, x2, y2, _) in boxes.items()]
        inside = []
        for name, component in self.layout["components"].items():
            macro = self.macros[component["master"]]
            if macro["class"] == "BLOCK" or component["place"] is None:
                continue
            x, y, _ = component["place"]
            width, height = (int(v * self.dbu) for v in macro["size"])
            for zx1, zy1, zx2, zy2, macro_name in zones:
                if x < zx2 and x + width > zx1 and y < zy2 and y + height > zy1:
                    inside.append(f"{name} in the halo of {macro_name}")
                    break
        unplaced = [n for n, c in self.layout["components"].items() if c["place"] is None]
        self.expect(not unplaced, f"every instance is placed ({len(unplaced)} are not)")
        self.expect(not inside, f"no cell within {self.um(halo_x)} um beside or {self.um(halo_y)} um above or below a macro"
                    + (f" ({len(inside)} are, such as {inside[0]})" if inside else ""))

    def band_ranges(self):
        boxes = self.macro_boxes(self.layout)
        cx1, cy1, cx2, cy2 = self.core(self.layout)
        rows = {}
        for name, (x1, y1, x2, y2, _) in boxes.items():
            for frame in ROW_FRAMES:
                if frame in name:
                    rows.setdefault(frame, set()).add((y1, y2))
        north = sorted(rows.get("u_fetch_prev", []))
        south = sorted(rows.get("u_fetch_next", []))
        if len(north) != 2 or len(south) != 2:
            raise CheckError("the row macros do not form two rows in each frame")
        columns = sorted({(b[0], b[2]) for n, b in boxes.items() if "u_fetch" in n})
        gaps = [(columns[i][1], columns[i + 1][0]) for i in range(len(columns) - 1)]
        return {
            "north channel": (north[0][1], north[1][0]),
            "south channel": (south[0][1], south[1][0]),
            "center band": (south[1][1], north[0][0]),
            "inner gap": gaps,
        }

    def check_pins(self):
        x1, y1, x2, y2 = self.layout["die"]
        try:
            bands = self.band_ranges()
        except CheckError as error:
            self.expect(False, f"pin bands could not be found: {error}")
            bands = None
        misplaced = []
        layers = set()
        for name, pin in self.layout["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            bare = unescape(name)
            rule = next((r for r in PIN_PLACES if re.fullmatch(r[0], bare)), None)
            if rule is None:
                misplaced.append(f"{bare} is no port of the table")
                continue
            if len(pin["ports"]) != 1:
                misplaced.append(f"{bare} has {len(pin['ports'])} shapes")
                continue
            layer, x, y = pin["ports"][0]
            layers.add(layer)
            edge = "west" if x == x1 or x < x1 + self.dbu else "east" if x > x2 - self.dbu else \
                "south" if y < y1 + self.dbu else "north" if y > y2 - self.dbu else "inside"
            if edge != rule[1]:
                misplaced.append(f"{bare} on the {edge} edge, not the {rule[1]}")
                continue
            band = rule[2]
            if bands is None:
                continue
            if band == "inner gap":
                if not any(low <= x <= high for low, high in bands[band]):
                    misplaced.append(f"{bare} at x = {self.um(x)} um is below no inner gap")
            elif band is not None:
                low, high = bands[band]
                if not low <= y <= high:
                    misplaced.append(f"{bare} at y = {self.um(y)} um is outside the {band}")
        self.expect(not misplaced, "every signal pin on its edge and band"
                    + (f" ({len(misplaced)} not, such as {misplaced[0]})" if misplaced else ""))
        self.expect(layers <= set(SIGNAL_LAYERS), f"signal pins on {sorted(layers)}, within Metal1 to Metal5")

    def check_pin_table(self):
        if self.pin_table is None:
            raise CheckError("no pin table given")
        path, table = self.pin_table
        moved = []
        for name, pin in self.layout["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            bare = unescape(name)
            if bare not in table:
                moved.append(f"{bare} is not in the table")
                continue
            layer, x, y = table[bare]
            if len(pin["ports"]) != 1:
                moved.append(f"{bare} has {len(pin['ports'])} shapes")
                continue
            placed_layer, placed_x, placed_y = pin["ports"][0]
            if placed_layer != layer or abs(placed_x - x) > 1 or abs(placed_y - y) > 1:
                moved.append(f"{bare} on {placed_layer} at ({placed_x / self.dbu:.3f}, {placed_y / self.dbu:.3f}) um, "
                             f"not on {layer} at ({x / self.dbu:.3f}, {y / self.dbu:.3f}) um")
        signal = sum(1 for pin in self.layout["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
        missing = len(table) - signal
        self.expect(not moved and missing == 0, f"every signal pin at its place in {path}, {len(table)} in the table"
                    + (f" ({len(moved)} not, such as {moved[0]})" if moved else "")
                    + (f" ({missing} of the table's pins missing)" if missing else ""))

    def check_taps(self):
        x1, y1, x2, y2 = self.layout["die"]
        width = x2 - x1
        pitch = int(number(self.settings, "strap_pitch_vertical") * self.dbu)
        supplies = [p for p in self.layout["pins"].values() if p["use"] in ("POWER", "GROUND")]
        nets = sorted({p["net"] for p in supplies})
        self.expect(nets == ["VDD", "VSS"], f"supply pins on VDD and VSS ({nets})")
        taps = {}
        for pin in supplies:
            for layer, x, y in pin["ports"]:
                edge = "north" if y > y2 - 20 * self.dbu else "south" if y < y1 + 20 * self.dbu else "inside"
                taps.setdefault(pin["net"], []).append((layer, edge, x))
        for net in ("VDD", "VSS"):
            found = taps.get(net, [])
            self.expect(len(found) == 5 and all(t[0] == SUPPLY_LAYER for t in found),
                        f"{net} has five taps, all on {SUPPLY_LAYER} ({len(found)} found)")
            for edge, shares in (("north", NORTH_TAPS), ("south", SOUTH_TAPS)):
                xs = sorted(t[2] for t in found if t[1] == edge)
                self.expect(len(xs) == len(shares), f"{net} has {len(shares)} taps on the {edge} edge")
                for share, x in zip(shares, xs):
                    self.expect(abs(x - x1 - share * width) <= pitch,
                                f"{net} tap at x = {self.um(x)} um lies within a strap pitch of {share} W")
        for edge in ("north", "south"):
            vdd = sorted(t[2] for t in taps.get("VDD", []) if t[1] == edge)
            vss = sorted(t[2] for t in taps.get("VSS", []) if t[1] == edge)
            beside = len(vdd) == len(vss) and all(abs(a - b) <= pitch for a, b in zip(vdd, vss))
            self.expect(beside, f"each VDD tap on the {edge} edge has its VSS tap beside it")

    def check_routing_layers(self):
        bottom = self.settings.get("signal_layer_bottom")
        top = self.settings.get("signal_layer_top")
        self.expect(bottom in SIGNAL_LAYERS and top == "Metal5",
                    f"signals route from {bottom} to {top}, within Metal1 to Metal5 with Metal5 on top")

    def check_scan(self):
        components = self.layout["components"]
        nets = self.layout["nets"]
        scan_flop = self.settings["scan_flop_cell"]
        gate = self.settings["clock_gate_cell"]
        spare = self.settings["spare_prefix"] + "_"
        spares = {n for n, c in components.items() if c["master"] == scan_flop and unescape(n).startswith(spare)}
        # Spare flops that the patch puts to use are scan flops like any other, under either name.
        used = set()
        if self.patch is not None:
            names = {}
            for old_name, use in self.patch["uses"].items():
                names[old_name] = old_name
                if use["new_name"] is not None:
                    names[use["new_name"]] = old_name
            used = {n for n, c in components.items() if c["master"] == scan_flop and unescape(n) in names}
            found = {names[unescape(n)] for n in used}
            wrong = [n for n in self.patch["uses"] if not n.startswith(spare)]
            lost = [n for n, u in self.patch["uses"].items() if u["function"] == "register" and n not in found]
            self.expect(not wrong and not lost, f"the patch uses spares alone and each used spare flop is in the layout"
                        + (f" ({wrong[0]} is no spare)" if wrong else f" ({lost[0]} is not)" if lost else ""))
            spares -= used
        flops = {n for n, c in components.items() if c["master"] == scan_flop} - spares
        others = [n for n, c in components.items() if re.match(r"sg13g2_(s?dfr|dl[lh]|sdfbb)", c["master"])
                  and c["master"] != scan_flop]
        self.expect(not others, f"every flop is a {scan_flop}" + (f" ({others[0]} is not)" if others else ""))

        net_of = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                net_of[(instance, pin)] = net
        port_net = {unescape(n): p["net"] for n, p in self.layout["pins"].items()}

        def driver(net):
            for instance, pin in nets.get(net, []):
                if instance == "PIN":
                    if pin in self.layout["pins"] and unescape(pin) in ("clk", "pclk", "scan_en") \
                            or re.fullmatch(r"scan_in\\?\[\d+\\?\]", pin):
                        return ("PIN", unescape(pin))
                    continue
                master = components[instance]["master"]
                lef = self.macros[master]["pins"].get(pin)
                if lef and lef["direction"] == "OUTPUT":
                    return (instance, pin)
            return None

        def trace_back(net, through):
            for _ in range(100):
                source = driver(net)
                if source is None:
                    return None
                instance, pin = source
                if instance == "PIN":
                    return pin
                master = components[instance]["master"]
                if master.startswith(BUFFERS) or (through == "clock" and master.startswith("sg13g2_inv_")):
                    net = net_of.get((instance, "A"))
                elif through == "clock" and master == gate:
                    net = net_of.get((instance, "CLK"))
                else:
                    return f"{instance}/{pin}"
                if net is None:
                    return None
            return None

        clock_of = {flop: trace_back(net_of.get((flop, "CLK")), "clock") for flop in flops}
        odd = [f for f, c in clock_of.items() if c not in ("clk", "pclk")]
        self.expect(not odd, "every scan flop is clocked from clk or pclk"
                    + (f" ({len(odd)} not, such as {odd[0]} from {clock_of[odd[0]]})" if odd else ""))
        enables = [n for n, c in components.items() if c["master"] in (scan_flop, gate) and n not in spares]
        loose = [n for n in enables if trace_back(net_of.get((n, "SCE")), "data") != "scan_en"]
        self.expect(not loose, f"every scan flop and clock gate takes scan_en on SCE"
                    + (f" ({len(loose)} not, such as {loose[0]})" if loose else ""))

        def next_stops(net):
            """Scan inputs and scan outputs that a net reaches through buffers and pairs of inverters."""
            stops = []
            pending = [(net, 0)]
            seen = set()
            while pending:
                current, inverted = pending.pop()
                if current is None or (current, inverted) in seen:
                    continue
                seen.add((current, inverted))
                for instance, pin in nets.get(current, []):
                    if instance == "PIN":
                        if re.fullmatch(r"scan_out\\?\[\d+\\?\]", pin) and not inverted:
                            stops.append(("PIN", unescape(pin)))
                        continue
                    master = components[instance]["master"]
                    if master == scan_flop and pin == "SCD" and not inverted:
                        stops.append((instance, pin))
                    elif master.startswith(BUFFERS) and pin == "A":
                        pending.append((net_of.get((instance, "X")), inverted))
                    # The router's hold repair put delay cells into some shift paths of the final layout. They
                    # count as buffers only with a patch, so the check of the placed layout stays as released.
                    elif self.patch is not None and master.startswith(HOLD_CELLS) and pin == "A":
                        pending.append((net_of.get((instance, "X")), inverted))
                    # An ECO may delay a shift path for hold through a spare multiplexer whose select stays on
                    # its tie-low net, which passes A0.
                    elif (self.patch is not None and master.startswith("sg13g2_mux2") and pin == "A0"
                          and re.fullmatch(r"spare_\w+_tie_\d+", unescape(net_of.get((instance, "S")) or ""))):
                        pending.append((net_of.get((instance, "X")), inverted))
                    elif master.startswith("sg13g2_inv_") and pin == "A":
                        pending.append((net_of.get((instance, "Y")), 1 - inverted))
            return stops

        chain_count = {"clk": 0, "pclk": 0}
        lengths = {"clk": [], "pclk": []}
        stitched = set()
        problems = []
        for index in range(8):
            start = port_net.get(f"scan_in[{index}]")
            stops = next_stops(start) if start else []
            chain = []
            while len(stops) == 1 and stops[0][0] != "PIN":
                flop = stops[0][0]
                if flop in spares:
                    problems.append(f"chain {index} reaches the spare flop {unescape(flop)}")
                    break
                if flop in stitched or flop in chain:
                    problems.append(f"chain {index} loops at {flop}")
                    break
                chain.append(flop)
                stops = next_stops(net_of.get((flop, "Q")))
            if stops != [("PIN", f"scan_out[{index}]")]:
                problems.append(f"chain {index} does not end at scan_out[{index}] ({stops[:2]})")
                continue
            stitched.update(chain)
            clocks = {clock_of.get(f) for f in chain}
            if len(clocks) != 1 or not chain:
                problems.append(f"chain {index} holds flops of {sorted(map(str, clocks))}")
                continue
            clock = clocks.pop()
            chain_count[clock] += 1
            lengths[clock].append(len(chain))
            if "first_stage" in unescape(chain[-1]):
                problems.append(f"chain {index} ends on the synchronizer stage {unescape(chain[-1])}")
            self.lines.append(f"      chain {index}: {clock}, {len(chain)} flops")
        self.expect(not problems, "scan chains run from scan_in to scan_out, one clock each, no synchronizer at an end"
                    + (f" ({problems[0]})" if problems else ""))
        wanted_core = int(self.settings["scan_chains_core"])
        wanted_apb = int(self.settings["scan_chains_apb"])
        self.expect(chain_count == {"clk": wanted_core, "pclk": wanted_apb},
                    f"{chain_count['clk']} chains in clk and {chain_count['pclk']} in pclk "
                    f"({wanted_core} and {wanted_apb} wanted)")
        self.expect(bool(lengths["clk"]) and max(lengths["clk"]) - min(lengths["clk"]) <= 1,
                    f"clk chains are balanced (lengths {sorted(set(lengths['clk']))})")
        missing = flops - stitched
        self.expect(not missing, f"every scan flop is on a chain ({len(missing)} are not"
                    + (f", such as {unescape(sorted(missing)[0])})" if missing else ")"))
        if self.patch is not None:
            loose = sorted(used - stitched)
            self.expect(not loose, f"{len(used)} used spare flops are on a chain"
                        + (f" ({unescape(loose[0])} is not)" if loose else ""))

        # Spare flops keep every input on a tie cell: the clock never toggles, reset holds Q low, and shift
        # never selects them.
        tie = self.settings["spare_tie_cell"]
        loose = []
        for flop in sorted(spares):
            for pin in ("CLK", "RESET_B", "SCE", "SCD", "D"):
                source = driver(net_of.get((flop, pin))) if net_of.get((flop, pin)) else None
                if source is None or source[0] == "PIN" or components[source[0]]["master"] != tie:
                    loose.append(f"{unescape(flop)}/{pin}")
        self.expect(not loose, f"{len(spares)} spare flops have clock, reset, scan and data inputs on {tie} cells"
                    + (f" ({len(loose)} pins not, such as {loose[0]})" if loose else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF right after the scan swap, for the starting utilization")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--patch", help="ECO patch file, whose used spare flops belong on the scan chains")
    parser.add_argument("--pins", required=True, help="the floorplan's table of pin places")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    macros = read_lef([
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", settings["row_macro"] + ".lef"),
        os.path.join(kit, "sg13g2_sram", "lef", settings["vector_macro"] + ".lef"),
    ])
    patch = read_patch(args.patch) if args.patch else None
    layout = read_def(args.placed)
    pin_table = (args.pins, read_pin_table(args.pins, layout["dbu"]))
    checker = Checker(settings, layout, read_def(args.start), macros, patch, pin_table)
    steps = {
        "outline": checker.check_outline,
        "utilization": checker.check_utilization,
        "macros": checker.check_macros,
        "halos": checker.check_halos,
        "pins": checker.check_pins,
        "pin places": checker.check_pin_table,
        "taps": checker.check_taps,
        "routing layers": checker.check_routing_layers,
        "scan": checker.check_scan,
    }
    for name, step in steps.items():
        try:
            step()
        except (CheckError, KeyError, ValueError, ZeroDivisionError) as error:
            checker.expect(False, f"{name} could not be checked: {error!r}")
    print("\n".join(checker.lines))
    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} of {len(checker.lines)} checks failed on {args.placed}")
        sys.exit(1)
    print(f"check_floorplan: all checks passed on {args.placed}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, CheckError, ValueError, PatchError) as error:
        print(f"check_floorplan: cannot check: {error!r}", file=sys.stderr)
        sys.exit(2)
