#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  Floorplan, pins and scan chains of a placed layout
# ==========================================================================

import argparse
import collections
import os
import re
import sys
import tomllib

from layout_db import Layout, LayoutError, fail

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")


def flow_settings(flow_dir):
    path = os.path.join(flow_dir, "common.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    settings = dict(re.findall(r"^set\s+(\w+)\s+(.+?)\s*$", open(path).read(), re.M))
    wanted = ["row_height", "site_width", "core_margin", "pair_channel", "macro_halo", "target_util",
              "util_window", "rev_b_util", "aspect_ratio", "scan_end_reach", "signal_layers", "clock_layers"]
    missing = [name for name in wanted if name not in settings]
    if missing:
        fail(f"{path} does not set {', '.join(missing)}")
    values = {name: settings[name] for name in wanted}
    for name in wanted[:-2]:
        values[name] = float(values[name])
    return values


def planned_count(path):
    """Revision A's grid-stage count: core size and utilization."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    core = re.search(r"^core\s+([\d.]+) x ([\d.]+) um", text, re.M)
    util = re.search(r"^utilization\s+([\d.]+) %", text, re.M)
    if not core or not util:
        fail(f"{path} has no core size or utilization")
    return float(core.group(1)), float(core.group(2)), float(util.group(1)) / 100


def die_goal(path):
    try:
        with open(path, "rb") as handle:
            goals = tomllib.load(handle).get("goal", [])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for goal in goals:
        if goal.get("figure") == "die_area_um2" and "min" in goal and "max" in goal:
            return goal["min"], goal["max"]
    fail(f"{path} has no die_area_um2 goal with a minimum and a maximum")


class Checker:
    def __init__(self, layout, settings, rev, top_layer, planned, goal):
        self.layout = layout
        self.settings = settings
        self.rev = rev
        self.top_layer = top_layer
        self.planned = planned
        self.goal = goal
        self.failures = []
        self.core = layout.core()

    def check(self, name, problems):
        problems = list(problems)
        if problems:
            self.failures.append(name)
            print(f"FAIL  {name}")
            for problem in problems[:10]:
                print(f"        {problem}")
            if len(problems) > 10:
                print(f"        ... and {len(problems) - 10} more")
        else:
            print(f"ok    {name}")

    # ----------------------------------------------------------------------
    # Geometry
    # ----------------------------------------------------------------------

    def heights(self):
        """Revision A's and revision B's core heights, from the planned count."""
        base_width, base_height, util = self.planned
        row = self.settings["row_height"]
        rev_b_rows = round(round(base_height / row) * util / self.settings["rev_b_util"])
        return base_height, rev_b_rows * row

    def macros(self):
        return [c for c in self.layout.components.values() if self.layout.master(c).is_macro]

    def planned_util(self):
        """This revision's count over its own core."""
        base_width, base_height, util = self.planned
        x0, y0, x1, y1 = self.core
        if self.rev == "a":
            return util
        return util * base_height / (y1 - y0)

    def utilization(self):
        x0, y0, x1, y1 = self.core
        used = sum(self.layout.master(c).area for c in self.layout.components.values()
                   if not self.layout.master(c).name.startswith(("FILLER", "DECAP")))
        util = used / ((x1 - x0) * (y1 - y0))
        planned = self.planned_util()
        print(f"      utilization {100 * util:.2f}% against {100 * planned:.2f}% planned")
        # Scan flops, port buffers and repair add area after the core is sized.
        if not planned - 0.01 <= util <= planned + 0.10:
            yield f"{100 * util:.2f}% is outside {100 * planned - 1:.1f}% to {100 * planned + 10:.1f}%"

    def plan(self):
        target = self.settings["target_util"] if self.rev == "a" else self.settings["rev_b_util"]
        window = self.settings["util_window"]
        planned = self.planned_util()
        print(f"      planned utilization {100 * planned:.2f}% against {100 * target:.1f}% +- {100 * window:.1f}")
        if abs(planned - target) > window + 1e-9:
            yield f"planned utilization {100 * planned:.2f}% lies outside {100 * (target - window):.1f}% to {100 * (target + window):.1f}%"

    def aspect(self):
        """The die is aspect_ratio times as wide as high, within one row."""
        x0, y0, x1, y1 = self.layout.die
        base_width, base_height, util = self.planned
        margin = self.settings["core_margin"]
        width = x1 - x0
        height = base_height + 2 * margin
        if abs(width - (base_width + 2 * margin)) > 0.001:
            yield f"die is {width:.3f} um wide, the planned outline {base_width + 2 * margin:.3f} um"
        off = abs(width / self.settings["aspect_ratio"] - height)
        print(f"      outline {width:.3f} x {height:.3f} um, {width / height:.4f} to 1")
        if off > self.settings["row_height"] + 1e-6:
            yield f"outline {width:.3f} x {height:.3f} um is {width / height:.4f} to 1, {off / self.settings['row_height']:.1f} rows off {self.settings['aspect_ratio']}"

    def outline(self):
        x0, y0, x1, y1 = self.layout.die
        area = (x1 - x0) * (y1 - y0)
        low, high = self.goal
        print(f"      die {x1 - x0:.3f} x {y1 - y0:.3f} um, {area:.1f} um2 against {low} to {high}")
        if not low <= area <= high:
            yield f"die area {area:.1f} um2 lies outside the goal of {low} to {high} um2"
        if self.rev == "b":
            base_width, base_height, util = self.planned
            strip = (base_height - (self.core[3] - self.core[1])) / self.settings["row_height"]
            if strip < 0.5 or abs(strip - round(strip)) > 0.001:
                yield f"north strip is {strip:.3f} rows, not a whole number of rows above 0"
            else:
                print(f"      north strip of {round(strip)} rows")

    def bands(self):
        x0, y0, x1, y1 = self.core
        channel = self.settings["pair_channel"]
        banks = [m for m in self.macros() if m.master == "fakeram7_256x32"]
        freq = [m for m in self.macros() if m.master == "fakeram7_64x28"]
        if len(banks) != 36 or len(freq) != 4:
            yield f"{len(banks)} fakeram7_256x32 and {len(freq)} fakeram7_64x28 macros, expected 36 and 4"
            return
        for macro in self.macros():
            if macro.orient not in ("N", "FN"):
                yield f"{macro.name} is in {macro.orient}, not R0 or MY"
            bx0, by0, bx1, by1 = self.layout.bbox(macro)
            if bx0 < x0 - 0.001 or by0 < y0 - 0.001 or bx1 > x1 + 0.001 or by1 > y1 + 0.001:
                yield f"{macro.name} lies outside the core"
        for band, flush, halves, beams in (("north", "top", "0", "01"), ("south", "bottom", "1", "23")):
            if band == "north":
                members = [m for m in banks if abs(self.layout.bbox(m)[3] - y1) < 0.1]
            else:
                members = [m for m in banks if abs(self.layout.bbox(m)[1] - y0) < 0.1]
            if len(members) != 18:
                yield f"{band} band holds {len(members)} banks flush with the {flush} edge, not 18"
                continue
            members.sort(key=lambda m: m.x)
            expected_x = x0
            for pair in range(9):
                left, right = members[2 * pair], members[2 * pair + 1]
                lx0, _, lx1, _ = self.layout.bbox(left)
                rx0, _, rx1, _ = self.layout.bbox(right)
                if abs(lx0 - expected_x) > 0.01:
                    yield f"{band} pair {pair} starts at {lx0:.3f}, not {expected_x:.3f}"
                if abs(rx0 - lx1 - channel) > 0.01:
                    yield f"{band} pair {pair} has a {rx0 - lx1:.3f} um channel, not {channel:g}"
                if left.orient != "FN" or right.orient != "N":
                    yield f"{band} pair {pair} is {left.orient}/{right.orient}, so its pins do not face the channel"
                if pair < 8:
                    point, antennas = divmod(pair, 2)
                    for macro, antenna in ((left, 2 * antennas), (right, 2 * antennas + 1)):
                        pattern = rf"g_half\\?\[{halves}\\?\]\.g_point\\?\[{point}\\?\]\.g_ant\\?\[{antenna}\\?\]"
                        if not re.search(pattern, macro.name):
                            yield f"{band} pair {pair} holds {macro.name}, not half {halves} point {point} antenna {antenna}"
                else:
                    for macro, point in ((left, beams[0]), (right, beams[1])):
                        if not re.search(rf"g_bd\\?\[{point}\\?\]", macro.name):
                            yield f"{band} beam pair holds {macro.name}, not beam bank {point}"
                expected_x = rx1
        centre_low = y0 + 42.0
        centre_high = y1 - 42.0
        for macro in freq:
            _, by0, _, by1 = self.layout.bbox(macro)
            if by0 < centre_low or by1 > centre_high:
                yield f"{macro.name} lies outside the centre band"

    def keepouts(self):
        halo = self.settings["macro_halo"] - 0.01
        boxes = [self.layout.bbox(m) for m in self.macros()]
        for index, first in enumerate(boxes):
            for second in boxes[index + 1:]:
                if first[0] < second[2] - 0.001 and second[0] < first[2] - 0.001 and \
                   first[1] < second[3] - 0.001 and second[1] < first[3] - 0.001:
                    yield f"macros overlap at {first[:2]} and {second[:2]}"
        halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes]
        for component in self.layout.components.values():
            master = self.layout.master(component)
            if master.is_macro or component.x is None:
                continue
            cx0, cy0, cx1, cy1 = self.layout.bbox(component)
            for hx0, hy0, hx1, hy1 in halos:
                if cx0 < hx1 and hx0 < cx1 and cy0 < hy1 and hy0 < cy1:
                    yield f"{component.name} lies in a macro keep-out"
                    break

    # ----------------------------------------------------------------------
    # Pins and layers
    # ----------------------------------------------------------------------

    @staticmethod
    def side(name):
        """The edge that the requirements give a port."""
        if name.startswith("chn_"):
            return "west"
        if re.match(r"rpt_|clk_rpt$", name):
            return "east"
        if name in ("clk", "rst_n", "rst_rpt_n", "scan_en", "test_mode") or re.match(r"scan_(in|out)\[\d+\]$", name):
            return "south"
        if name.startswith("sb_"):
            return "north"
        return None

    def pins(self):
        x0, y0, x1, y1 = self.core
        dx0, dy0, dx1, dy1 = self.layout.die
        base_height, rev_b_height = self.heights()
        bank_height = self.layout.masters["fakeram7_256x32"].height
        halo = self.settings["macro_halo"]
        channel = self.settings["pair_channel"]
        bank_width = self.layout.masters["fakeram7_256x32"].width
        pair_width = 2 * bank_width + channel
        band_end = x0 + 9 * pair_width
        channels = [(x0 + k * pair_width + bank_width, x0 + k * pair_width + bank_width + channel) for k in range(9)]
        for name, pin in sorted(self.layout.pins.items()):
            if pin.use in ("POWER", "GROUND"):
                continue
            side = self.side(name)
            if side is None:
                yield f"{name} has no planned edge"
                continue
            if pin.layer is None:
                yield f"{name} is not placed"
                continue
            edge = {"west": abs(pin.x - dx0), "east": abs(pin.x - dx1),
                    "south": abs(pin.y - dy0), "north": abs(pin.y - dy1)}[side]
            if edge > 0.1:
                yield f"{name} at ({pin.x:.3f}, {pin.y:.3f}) is not on the {side} edge"
            layers = ("M4", "M6") if side in ("west", "east") else ("M5", "M7")
            if pin.layer not in layers:
                yield f"{name} is on {pin.layer}, not {' or '.join(layers)}"
            if side == "west" and not (y0 + bank_height + halo <= pin.y <= y0 + rev_b_height - bank_height - halo):
                yield f"{name} at y {pin.y:.3f} lies outside revision B's centre band"
            if side == "east" and pin.y > y0 + 0.85 * base_height:
                yield f"{name} at y {pin.y:.3f} lies above 85% of the base core height"
            over_bank = pin.x <= band_end and not any(c0 <= pin.x <= c1 for c0, c1 in channels)
            if side == "north" and over_bank:
                yield f"{name} at x {pin.x:.3f} lies over a bank"
            if side == "south" and name in ("clk", "rst_n", "scan_en", "test_mode") \
                    and abs(pin.x - (x0 + x1) / 2) > 0.1 * (x1 - x0):
                yield f"{name} at x {pin.x:.3f} is far from mid-width"
            if side == "south" and over_bank:
                yield f"{name} at x {pin.x:.3f} lies over a bank"

    def layers(self):
        signal_top = self.settings["signal_layers"].split("-")[-1]
        clock_top = self.settings["clock_layers"].split("-")[-1]
        limit = LAYER_ORDER.index(self.top_layer)
        for kind, layer in (("signal", signal_top), ("clock", clock_top)):
            if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > limit:
                yield f"the flow routes {kind} nets up to {layer}, above {self.top_layer}"
        for name, pin in self.layout.pins.items():
            if pin.use not in ("POWER", "GROUND") and pin.layer in LAYER_ORDER and LAYER_ORDER.index(pin.layer) > limit:
                yield f"pin {name} is on {pin.layer}, above {self.top_layer}"

    # ----------------------------------------------------------------------
    # Scan
    # ----------------------------------------------------------------------

    def connectivity(self):
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, connections in self.layout.nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.net_of[("PIN", pin)] = net
                    direction = self.layout.pins[pin].direction if pin in self.layout.pins else "INPUT"
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(owner, pin)] = net
                component = self.layout.components.get(owner)
                direction = self.layout.master(component).pins.get(pin, "INPUT") if component else "INPUT"
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master_name(self, owner):
        return self.layout.components[owner].master if owner in self.layout.components else ""

    def reach(self, net, depth=32):
        """Loads of a net, looking through buffers and inverters."""
        found = []
        for owner, pin in self.loads.get(net, []):
            if owner != "PIN" and BUFFERS.match(self.master_name(owner)) and depth > 0:
                out = self.net_of.get((owner, "Y"))
                if out:
                    found += self.reach(out, depth - 1)
            else:
                found.append((owner, pin))
        return found

    def clock_root(self, net, depth=0):
        driver = self.driver.get(net)
        if driver is None or depth > 40:
            return None
        owner, pin = driver
        if owner == "PIN":
            return pin
        master = self.master_name(owner)
        if master.startswith("ICG"):
            return self.clock_root(self.net_of.get((owner, "CLK")), depth + 1)
        if BUFFERS.match(master):
            return self.clock_root(self.net_of.get((owner, "A")), depth + 1)
        return None

    def crosses(self, flop, others):
        frontier = [self.net_of.get((flop, "D"))]
        seen = set()
        for _ in range(4):
            following = []
            for net in frontier:
                if net is None or net in seen or len(seen) > 64:
                    continue
                seen.add(net)
                driver = self.driver.get(net)
                if driver is None:
                    continue
                owner, pin = driver
                if owner == "PIN":
                    if pin in ("rst_n", "rst_rpt_n"):
                        return True
                    continue
                if owner in others:
                    return True
                master = self.layout.masters.get(self.master_name(owner))
                if master is None or master.is_macro or master.name.startswith("SDF"):
                    continue
                for name, direction in master.pins.items():
                    if direction == "INPUT" and (owner, name) in self.net_of:
                        following.append(self.net_of[(owner, name)])
            frontier = following
        return False

    def end_distance(self, flop, pin_name):
        component = self.layout.components[flop]
        master = self.layout.master(component)
        pin = self.layout.pins[pin_name]
        return abs(component.x + master.width / 2 - pin.x) + abs(component.y + master.height / 2 - pin.y)

    def scan(self):
        self.connectivity()
        flops = {name for name, c in self.layout.components.items() if c.master.startswith("SDF")}
        plain = [name for name, c in self.layout.components.items() if re.match(r"(DFF|DHL|DLL)", c.master)]
        for name in plain[:5]:
            yield f"{name} is a {self.layout.components[name].master}, not a scan flop"
        if not flops:
            yield "the layout has no scan flops"
            return
        domain = {flop: self.clock_root(self.net_of.get((flop, "CLK"))) for flop in flops}
        by_domain = collections.defaultdict(set)
        for flop, root in domain.items():
            by_domain[root].add(flop)
        for root in set(by_domain) - {"clk", "clk_rpt"}:
            yield f"{len(by_domain[root])} scan flops are clocked from {root}, such as {sorted(by_domain[root])[0]}"

        chained = set()
        for chain in range(8):
            wanted = "clk_rpt" if chain == 7 else "clk"
            net = self.net_of.get(("PIN", f"scan_in[{chain}]"))
            order = []
            ended = False
            while net is not None:
                sinks = self.reach(net)
                scan_inputs = [owner for owner, pin in sinks if pin == "SI" and owner in flops]
                tails = [owner for owner, pin in sinks if owner != "PIN" and self.master_name(owner).startswith("AND2")
                         and ("PIN", f"scan_out[{chain}]") in self.reach(self.net_of.get((owner, "Y")))]
                if len(scan_inputs) + len(tails) != 1:
                    yield f"chain {chain} branches or breaks after {order[-1] if order else 'scan_in'}"
                    break
                if tails:
                    ended = True
                    break
                flop = scan_inputs[0]
                if flop in chained:
                    yield f"chain {chain} reaches {flop} a second time"
                    break
                chained.add(flop)
                order.append(flop)
                net = self.net_of.get((flop, "QN"))
            if not ended:
                yield f"chain {chain} does not reach scan_out[{chain}]"
            crossing = [flop for flop in order if domain[flop] != wanted]
            if crossing:
                yield f"chain {chain} holds {len(crossing)} flops outside {wanted}, such as {crossing[0]}"
            if order:
                other = by_domain["clk_rpt" if wanted == "clk" else "clk"]
                if self.crosses(order[-1], other):
                    yield f"chain {chain} ends on the synchronizer first stage {order[-1]}"
            if order:
                reach = self.settings["scan_end_reach"]
                ends = [(order[0], f"scan_in[{chain}]"), (order[-1], f"scan_out[{chain}]")]
                lengths = [self.end_distance(flop, pin) for flop, pin in ends]
                for (flop, pin), length in zip(ends, lengths):
                    if length > reach:
                        yield f"{flop} lies {length:.1f} um from {pin}, over {reach:g} um"
                print(f"      chain {chain}: {len(order)} flops, ends {lengths[0]:.1f} and {lengths[1]:.1f} um from their pins")
        missing = flops - chained
        if missing:
            yield f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}"

    def scan_enable(self):
        if not hasattr(self, "loads"):
            self.connectivity()
        net = self.net_of.get(("PIN", "scan_en"))
        if net is None:
            yield "scan_en drives nothing"
            return
        enables = [owner for owner, pin in self.reach(net, depth=6) if pin == "SE"]
        print(f"      scan_en reaches {len(enables)} enables")
        pending = [net]
        while pending:
            current = pending.pop()
            if len(self.loads[current]) > 64:
                yield f"net {current} of the scan_en tree drives {len(self.loads[current])} pins"
            for owner, pin in self.loads[current]:
                if owner != "PIN" and BUFFERS.match(self.master_name(owner)):
                    pending.append(self.net_of.get((owner, "Y")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rev", choices=["a", "b"], required=True)
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--limits", default="signoff/tortona_csi.limits.toml")
    parser.add_argument("--config", required=True, help="the revision's sign-off configuration, for its die goal")
    parser.add_argument("--planned", required=True, help="utilization of revision A's grid stage")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    settings = flow_settings(args.flow)
    try:
        with open(args.limits, "rb") as handle:
            top_layer = tomllib.load(handle)["routing"]["top_layer"]
    except (OSError, KeyError) as error:
        fail(f"no routing top layer in {args.limits}: {error}")
    try:
        layout = Layout(args.def_path, args.lef)
    except LayoutError as error:
        fail(error)

    checker = Checker(layout, settings, args.rev, top_layer, planned_count(args.planned), die_goal(args.config))
    checker.check("planned utilization", checker.plan())
    checker.check("utilization", checker.utilization())
    checker.check("aspect ratio", checker.aspect())
    checker.check("die goal", checker.outline())
    checker.check("macro bands and orientation", checker.bands())
    checker.check("keep-outs", checker.keepouts())
    checker.check("pin sides", checker.pins())
    checker.check("routing layers", checker.layers())
    checker.check("scan chains", checker.scan())
    checker.check("scan enable tree", checker.scan_enable())

    if checker.failures:
        print(f"FAIL: {len(checker.failures)} checks failed")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
