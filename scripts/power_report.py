import argparse
import datetime
import re
import sys
import textwrap
from collections import defaultdict

from power_netlist import Design, read_modules, unit_of

# sign-off of release 1.1 at the typical corner (integration reference, section Power), in mW
SIGNOFF = {"total": 115.4, "tile": 13.96, "clock": 20.66, "flops": 21.66, "combinational": 7.53, "srams": 8.97}
GROUP_TITLES = {"clock": "clock net", "flops": "flip-flops", "combinational": "combin.", "srams": "SRAMs", "tiles": "tiles"}
CLOCK_TREE = "clock tree"
UNATTRIBUTED = "unattributed"
LARGE_GROUP = 8
LOW_DUTY = 0.90
TOLERANCE = 1e-4


def fail(message):
    print(f"FAIL report: {message}")
    sys.exit(1)


def milliwatts(watts):
    return f"{1e3 * watts:.3f}"


def table(rows, header, align=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    lines = []
    for row in [header] + rows:
        cells = [f"{str(cell):{side}{width}}" for cell, side, width in zip(row, align, widths)]
        lines.append("  ".join(cells).rstrip())
    return lines


class Session:
    def __init__(self, work, name, design):
        self.name = name
        self.design = design
        self.power = {}
        self.tool_group = {}
        for line in open(f"{work}/power_{name}.tsv"):
            instance, master, group, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            self.power[instance] = float(total)
            self.tool_group[instance] = group
        self.tool = {}
        self.notes = []
        for line in open(f"{work}/power_{name}.log"):
            words = line.split()
            if words[:1] == ["tool_group"]:
                self.tool[words[2]] = float(words[6])
            elif words[:1] in (["activity"], ["parasitics"]):
                self.notes.append(line.strip())
        if "Total" not in self.tool:
            fail(f"{name}: no group totals in power_{name}.log")
        missing = [name for name in design.instances if name not in self.power]
        if missing:
            fail(f"{name}: {len(missing)} netlist instances have no power, {missing[0]} first")
        self.extra = [instance for instance in self.power if instance not in design.instances]
        self.classify()
        self.attribute()
        self.check()

    def classify(self):
        self.group = {}
        for instance in self.power:
            tool = self.tool_group[instance]
            master = self.design.instances[instance][0] if instance in self.design.instances else ""
            if master.startswith("RM_"):
                self.group[instance] = "srams"
            elif tool == "macro":
                self.group[instance] = "tiles"
            elif tool == "clock":
                self.group[instance] = "clock"
            elif instance in self.design.instances and self.design.is_flop(instance):
                self.group[instance] = "flops"
            else:
                self.group[instance] = "combinational"

    # Each load pin takes an equal share of a cell's power and passes it on through unprefixed logic
    # until a register, clock gate, macro or tile pin takes it; output ports take none.
    def spread(self, forward):
        spread = {}
        visiting = set()
        for start in self.design.instances:
            if start in spread or not self.floating(start):
                continue
            stack = [(start, False)]
            while stack:
                instance, expanded = stack.pop()
                if instance in spread:
                    continue
                neighbours = [neighbour for neighbour in self.neighbours(instance, forward) if neighbour]
                if not expanded:
                    if instance in visiting:
                        continue
                    visiting.add(instance)
                    stack.append((instance, True))
                    stack.extend((neighbour, False) for neighbour in neighbours
                                 if self.floating(neighbour) and neighbour not in spread)
                    continue
                shares = []
                for neighbour in neighbours:
                    if self.floating(neighbour):
                        share = spread.get(neighbour, {})
                    else:
                        share = {self.unit(neighbour): 1.0}
                    if share:
                        shares.append(share)
                total = defaultdict(float)
                for share in shares:
                    for unit, part in share.items():
                        total[unit] += part / len(shares)
                spread[instance] = dict(total)
        return spread

    def neighbours(self, instance, forward):
        design = self.design
        found = []
        if forward:
            for net in design.outputs(instance):
                found.extend(load for load, _ in design.loads.get(net, []))
        else:
            for net in design.inputs(instance):
                driver = design.drivers.get(net)
                found.append(driver[0] if driver else None)
        return found

    def floating(self, instance):
        return instance in self.design.instances and not unit_of(instance) and not self.design.is_anchor(instance) \
            and self.group[instance] != "clock"

    def unit(self, instance):
        if instance not in self.design.instances:
            return UNATTRIBUTED
        if self.design.is_anchor(instance):
            return self.design.anchor_unit(instance)
        if unit_of(instance):
            return unit_of(instance)
        if self.group[instance] == "clock":
            return CLOCK_TREE
        return None

    def attribute(self):
        forward = self.spread(True)
        backward = self.spread(False)
        self.table = defaultdict(lambda: defaultdict(float))
        self.rule = defaultdict(float)
        for instance, power in self.power.items():
            group = self.group[instance]
            unit = self.unit(instance)
            if unit is not None:
                self.table[unit][group] += power
                if unit == CLOCK_TREE:
                    self.rule["clock"] += power
                continue
            share = forward.get(instance)
            kind = "forward"
            if not share:
                share = backward.get(instance)
                kind = "backward"
            if not share:
                share = {UNATTRIBUTED: 1.0}
                kind = "none"
            self.rule[kind] += power
            for unit, part in share.items():
                self.table[unit][group] += power * part

    def check(self):
        mine = defaultdict(float)
        for instance, power in self.power.items():
            if self.group[instance] in ("srams", "tiles"):
                mine["Macro"] += power
            elif self.tool_group[instance] in ("clock", "none"):
                mine["Clock"] += power
            elif self.group[instance] == "flops":
                mine["Sequential"] += power
            else:
                mine["Combinational"] += power
        mine["Total"] = sum(self.power.values())
        for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
            if abs(mine[group] - self.tool.get(group, 0.0)) > TOLERANCE * self.tool["Total"] + 1e-9:
                fail(f"{self.name}: instances sum to {mine[group]:.6e} W in {group}, the tool reports {self.tool.get(group, 0.0):.6e} W")
        split = sum(sum(groups.values()) for groups in self.table.values())
        if abs(split - mine["Total"]) > TOLERANCE * mine["Total"]:
            fail(f"{self.name}: the split by unit sums to {split:.6e} W, not {mine['Total']:.6e} W")

    def total(self, group=None):
        return sum(power for instance, power in self.power.items() if group is None or self.group[instance] == group)


def read_duty(work, groups_file):
    groups = defaultdict(dict)
    for line in open(groups_file):
        level, index, group, count = line.rstrip("\n").split("\t")
        groups[level][int(index)] = group
    cycles = {}
    changes = defaultdict(dict)
    for line in open(f"{work}/simulation.log"):
        words = line.split()
        if words[:1] != ["power_duty"]:
            continue
        path = words[1].split(".power_duty")[0]
        monitor = "pi0_veto" if path == "pi0_veto_tb.dut" else path.split(".")[-1]
        if words[2] == "cycles":
            cycles[monitor] = int(words[3])
        else:
            changes[monitor][int(words[3])] = int(words[4])
    duty = {}
    for monitor, counts in changes.items():
        level = "pi0_veto" if monitor == "pi0_veto" else "pair_tile"
        if not cycles.get(monitor):
            fail(f"no cycles counted by the monitor of {monitor}")
        if set(counts) != set(groups[level]):
            fail(f"the monitor of {monitor} reported {len(counts)} groups, {len(groups[level])} expected")
        duty[monitor] = {groups[level][index]: count / cycles[monitor] for index, count in counts.items()}
    if set(duty) != {"pi0_veto", "u_tile0", "u_tile1", "u_tile2", "u_tile3"}:
        fail(f"duty monitors found: {', '.join(sorted(duty)) or 'none'}")
    return duty, cycles


def register_groups(session):
    design = session.design
    rows = {}
    for group, flops in design.flop_groups().items():
        kinds = sorted({kind for name, kind in flops})
        gated = sum(design.gated(name) for name, kind in flops)
        unit = design.anchor_unit(flops[0][0])
        power = sum(session.power[name] for name, kind in flops)
        rows[group] = {"unit": unit, "flops": len(flops), "type": "/".join(kinds), "gated": gated, "power": power}
    return rows


def gated_text(row):
    if row["gated"] == row["flops"]:
        return "yes"
    if row["gated"] == 0:
        return "no"
    return f"{row['gated']}/{row['flops']}"


def duty_range(values):
    low, high = min(values), max(values)
    if f"{100 * low:.1f}" == f"{100 * high:.1f}":
        return f"{100 * low:.1f}"
    return f"{100 * low:.1f}-{100 * high:.1f}"


def unit_table(session, units, with_macros):
    columns = ["clock", "flops", "combinational"] + (["srams", "tiles"] if with_macros else [])
    rows = []
    totals = defaultdict(float)
    for unit in units:
        groups = session.table.get(unit, {})
        rows.append([unit] + [milliwatts(groups.get(group, 0.0)) for group in columns] + [milliwatts(sum(groups.values()))])
        for group in columns:
            totals[group] += groups.get(group, 0.0)
    rows.append(["total"] + [milliwatts(totals[group]) for group in columns] + [milliwatts(sum(totals.values()))])
    return table(rows, ["unit"] + [GROUP_TITLES[group] for group in columns] + ["total"])


def unit_order(session, level_units):
    units = sorted(unit for unit in session.table if unit.startswith("u_") and not re.fullmatch(r"u_tile\d", unit))
    units += [unit for unit in level_units if unit in session.table]
    units += [unit for unit in (CLOCK_TREE, UNATTRIBUTED) if sum(session.table.get(unit, {}).values()) >= 5e-7]
    units += sorted(unit for unit in session.table if re.fullmatch(r"u_tile\d", unit))
    return units


def rule_rows(sessions):
    rows = []
    for session in sessions:
        own = session.total()
        row = [session.name]
        for kind in ("clock", "forward", "backward", "none"):
            row.append(f"{milliwatts(session.rule[kind])} ({100 * session.rule[kind] / own:.1f}%)")
        rows.append(row)
    return table(rows, ["session", "clock tree (mW)", "by fanout", "by inputs", "unattributed"])


def power_range(values):
    low, high = milliwatts(min(values)), milliwatts(max(values))
    return low if low == high else f"{low}-{high}"


def group_rows(rows, duties, powers):
    by_unit = defaultdict(list)
    for group, row in rows.items():
        by_unit[row["unit"]].append(group)
    lines = []
    for unit in sorted(by_unit):
        groups = sorted(by_unit[unit], key=lambda group: -powers[0][group])
        small = [group for group in groups if rows[group]["flops"] < LARGE_GROUP]
        for group in groups:
            if group in small:
                continue
            row = rows[group]
            lines.append([unit, group[len(unit) + 1:] if group.startswith(unit + ".") else group, row["flops"], row["type"],
                          gated_text(row), power_range([power[group] for power in powers]),
                          *[f"{100 * duty[group]:.1f}" for duty in duties]])
        if small:
            flops = sum(rows[group]["flops"] for group in small)
            gated = sum(rows[group]["gated"] for group in small)
            lines.append([unit, f"({len(small)} groups under {LARGE_GROUP} flops)", flops, "",
                          gated_text({"gated": gated, "flops": flops}),
                          power_range([sum(power[group] for group in small) for power in powers]),
                          *[duty_range([duty[group] for group in small]) for duty in duties]])
    return lines


def unit_summary(rows, duties):
    units = sorted({row["unit"] for row in rows.values()})
    lines = []
    for unit in units:
        groups = [group for group, row in rows.items() if row["unit"] == unit]
        flops = sum(rows[group]["flops"] for group in groups)
        gated = sum(rows[group]["gated"] for group in groups)
        idle = [group for group in groups if rows[group]["flops"] >= LARGE_GROUP
                and max(duty[group] for duty in duties) < LOW_DUTY]
        idle_flops = sum(rows[group]["flops"] for group in idle)
        idle_ungated = sum(rows[group]["flops"] - rows[group]["gated"] for group in idle)
        lines.append([unit, flops, gated, idle_flops, idle_ungated])
    total = [sum(line[column] for line in lines) for column in range(1, 5)]
    lines.append(["total", *total])
    return table(lines, ["unit", "flops", "behind gates", f"in groups of {LARGE_GROUP}+ under {100 * LOW_DUTY:.0f}% duty",
                         "of which ungated"])


def main():
    parser = argparse.ArgumentParser()
    for option in ("work", "report", "label", "build", "top-netlist", "tile-netlist", "period", "plusargs", "times"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("models", nargs="+")
    options = parser.parse_args()
    work = options.work

    directions = read_modules(options.models + [options.tile_netlist])
    top_design = Design(options.top_netlist, "pi0_veto", directions)
    tile_design = Design(options.tile_netlist, "pair_tile", directions)
    top = Session(work, "pi0_veto", top_design)
    tiles = [Session(work, f"u_tile{index}", tile_design) for index in range(4)]
    duty, cycles = read_duty(work, f"{work}/groups.tsv")
    for tile in tiles:
        top.table[tile.name]["tiles"] = tile.total()

    duration = None
    with open(f"{work}/workload.saif") as handle:
        for line in handle:
            match = re.match(r"\(DURATION (\d+)\)", line.strip())
            if match:
                duration = int(match.group(1)) * 1e-12
                break
            if line.startswith(" (INSTANCE"):
                break
    if duration is None:
        fail("no DURATION in the activity file")

    model, simulation, power, overall = (int(value) for value in options.times.split())
    srams = sorted((name for name in top.power if top.group[name] == "srams"), key=lambda name: name)
    sram_total = sum(top.power[name] for name in srams)
    tile_total = sum(tile.total() for tile in tiles)
    own = {group: top.total(group) for group in ("clock", "flops", "combinational")}
    total = top.total() + tile_total

    # comparison with sign-off
    parts = [
        ("top clock network", own["clock"], SIGNOFF["clock"]),
        ("top flip-flops", own["flops"], SIGNOFF["flops"]),
        ("top combinational", own["combinational"], SIGNOFF["combinational"]),
        ("twelve SRAMs", sram_total, SIGNOFF["srams"]),
        ("four tiles", tile_total, 4 * SIGNOFF["tile"]),
    ]
    differences = sorted(((1e3 * value - reference, name) for name, value, reference in parts), key=lambda item: -abs(item[0]))
    difference = 1e3 * total - SIGNOFF["total"]
    largest = differences[0]
    second = differences[1]
    tiles_named = "four tiles" in (largest[1], second[1])
    explanation = (
        f"The total is {difference:+.2f} mW ({100 * difference / SIGNOFF['total']:+.1f}%) from sign-off's {SIGNOFF['total']} mW, "
        f"most of it in the {largest[1]} ({largest[0]:+.2f} mW) and the {second[1]} ({second[0]:+.2f} mW)"
        + (f", and sign-off takes each tile at the {SIGNOFF['tile']} mW of the tile's own sign-off, while this report "
           f"gives each instance its own activity in the workload." if tiles_named else ".")
    )
    parts_sum = sum(reference for name, value, reference in parts)

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [f"# generated by scripts/power_breakdown.sh on {now} ({options.label})", ""]
    lines += ["Power of pi0_veto at typ_1p20V_25C, nominal extraction, workload activity", ""]
    paragraphs = [
        f"Build folder {options.build}: the top's 7_eco.odb, 7_eco.spef and 7_eco.v and the tile's 7_final.odb, "
        f"7_final.spef and 7_final.v. The top is read with the tile's timing view, which carries no power, and each "
        f"tile instance is a session of its own on the tile's database with that instance's activity.",
        f"Activity: bench pi0_veto_tb with {options.plusargs}, a zero-delay simulation of both routed netlists in "
        f"Verilator that ended BENCH PASS, {1e6 * duration:.3f} us, {cycles['pi0_veto']} clock cycles of them after the "
        f"reset is released.",
        f"Boundary: a {options.period} ns clock, propagated, every input driven by sg13g2_buf_4 and every output "
        f"loaded with 15 fF, after the drivers and loads of the functional constraints, with test_mode and scan_en at 0.",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 110) + [""]
    for session in [top] + tiles:
        lines += [f"  {note}" for note in session.notes]
    lines += [""] + textwrap.wrap(
        f"Wall time {overall} s: {model} s for the gate-level model (0 when it was current), {simulation} s for the "
        f"simulation, {power} s for the five power sessions.", 110) + [""]
    lines += textwrap.wrap(explanation, 110) + [""]
    lines += table(
        [[name, f"{1e3 * value:.3f}", f"{reference:.2f}", f"{1e3 * value - reference:+.3f}"] for name, value, reference in parts]
        + [["total", f"{1e3 * total:.3f}", f"{SIGNOFF['total']:.2f}", f"{difference:+.3f}"]],
        ["part", "this report (mW)", "sign-off 1.1 (mW)", "difference"],
    )
    if abs(parts_sum - SIGNOFF["total"]) > 0.005:
        lines += ["", f"Sign-off's parts add up to {parts_sum:.2f} mW, not to its total of {SIGNOFF['total']} mW."]
    lines += [
        "",
        "Not covered: glitches, since the simulation has no cell delays; the wire from a tile's input port to its first",
        "cell, which neither session counts, and the top's wires driven by tile outputs, which the tile's view gives",
        "no power; the 15 fF taken for each tile output in the tile's sessions stands in for them. Clock pins ahead of",
        "the clock gates take the clock's own activity, gated pins that of the simulation.",
    ]
    lines += [
        "",
        "",
        "Top level by unit (mW)",
        "",
    ]
    lines += unit_table(top, unit_order(top, ["pi0_veto"]), True)
    lines += [
        "",
        "Groups: clock net is every cell whose outputs all carry the clock (clock buffers, clock gates and the",
        "switching of the clock nets that they drive), flip-flops are the registers with their output nets,",
        "combinational is every other standard cell, SRAMs are the twelve macros and tiles the four pair_tile",
        "instances. Cells without outputs (antenna diodes) count as combinational.",
        "",
        "Rule for cells without a unit prefix: a cell whose outputs all carry the clock goes to the clock tree.",
        "Any other cell splits its power equally over its load pins, and each load passes its share on through",
        "further unprefixed cells until a register, clock gate, SRAM or tile pin takes it for its unit; output",
        "ports take no share. A cell whose fanout reaches none of these goes, by the same rule backwards, to the",
        "units of the registers and macros that drive its inputs, and is unattributed when neither reaches one.",
    ]
    lines += ["", "Power of the unprefixed cells by rule, with its share of the session's own power:", ""]
    lines += rule_rows([top] + tiles)
    lines += ["", "", "SRAMs (mW)", ""]
    lines += table([[name, top.design.master(name), milliwatts(top.power[name])] for name in srams]
                   + [[f"all {len(srams)}", "", milliwatts(sram_total)]], ["instance", "macro", "power"], ["<", "<", ">"])

    for tile in tiles:
        lines += ["", "", f"Tile {tile.name} by unit (mW)", ""]
        lines += unit_table(tile, unit_order(tile, ["pair_tile"]), False)

    top_rows = register_groups(top)
    lines += ["", "", "Register groups of the top",
              "",
              f"Duty is the share of the {cycles['pi0_veto']} cycles in which at least one flip-flop of the group takes a new value.",
              "Gated says whether the group's clock pins are behind a clock gate (sg13g2_slgcp_1). An E in the type means",
              "that the RTL register has an enable. Groups under 8 flip-flops are folded by unit, with their duty range.", ""]
    lines += table(group_rows(top_rows, [duty["pi0_veto"]], [{group: row["power"] for group, row in top_rows.items()}]),
                   ["unit", "group", "flops", "type", "gated", "power (mW)", "duty (%)"],
                   ["<", "<", ">", "<", "<", ">", ">"])
    lines += ["", "Top flip-flops by unit", ""]
    lines += unit_summary(top_rows, [duty["pi0_veto"]])

    tile_rows = [register_groups(tile) for tile in tiles]
    tile_duties = [duty[tile.name] for tile in tiles]
    lines += ["", "", "Register groups of the tile",
              "",
              "Power is the range over the four instances, duty that of each instance over its cycles after the reset is",
              "released. pair_tile stands for the tile's own registers outside its units (its port registers).", ""]
    tile_powers = [{group: row["power"] for group, row in rows.items()} for rows in tile_rows]
    lines += table(group_rows(tile_rows[0], tile_duties, tile_powers),
                   ["unit", "group", "flops", "type", "gated", "power (mW)", "duty u_tile0 (%)", "u_tile1", "u_tile2", "u_tile3"],
                   ["<", "<", ">", "<", "<", ">", ">", ">", ">", ">"])
    lines += ["", "Tile flip-flops by unit (duty under 90% in every instance)", ""]
    lines += unit_summary(tile_rows[0], tile_duties)
    if top.extra or any(tile.extra for tile in tiles):
        extra = sum(top.power[name] for name in top.extra) + sum(tile.power[name] for tile in tiles for name in tile.extra)
        lines += ["", f"Instances of the databases that the netlists leave out (fill): {len(top.extra)} in the top, "
                      f"{len(tiles[0].extra)} in each tile, {milliwatts(extra)} mW in all."]

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
