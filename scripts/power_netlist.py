import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?|[(){},.]")
FLOP_NAME = re.compile(r"^(?P<group>.*?)(?:\[\d+\])?\$_(?P<type>[A-Z0-9_]+?)_?$")
SEQUENTIAL = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = "sg13g2_slgcp_1"


def fail(message):
    print(f"FAIL netlist: {message}")
    sys.exit(1)


def statements(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|^\s*`[^\n]*", "", text, flags=re.M)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.split(";")


def plain(token):
    return token[1:] if token.startswith("\\") else token


def declared(statement):
    names = re.sub(r"\b(input|output|inout|wire|reg|logic)\b|\[[^\]]*\]", " ", statement)
    return [plain(name) for name in names.replace(",", " ").split()]


# statements by module, with the ports of an ANSI header one by one
def walk(path):
    module = None
    for statement in statements(path):
        words = statement.split()
        while words and words[0] == "endmodule":
            module = None
            words = words[1:]
            statement = statement.split("endmodule", 1)[1]
        if not words:
            continue
        if words[0] == "module":
            header = statement.split("module", 1)[1]
            module = re.match(r"\s*([\w$]+)", header).group(1)
            yield module, "module", None
            direction = None
            for item in header.split("(", 1)[1].split(",") if "(" in header else []:
                item_words = item.replace(")", " ").split()
                if item_words and item_words[0] in ("input", "output", "inout"):
                    direction = item_words[0]
                if direction and item_words:
                    yield module, "port", (direction, plain(item_words[-1]))
            continue
        if module is not None:
            yield module, words[0], statement


def read_modules(paths):
    modules = {}
    for path in paths:
        for module, kind, detail in walk(path):
            ports = modules.setdefault(module, {})
            if kind == "port":
                ports[detail[1]] = detail[0]
            elif kind in ("input", "output", "inout"):
                for name in declared(detail):
                    ports[name] = kind
    return modules


def read_netlist(path, top):
    instances = {}
    ports = {}
    for module, kind, statement in walk(path):
        if module != top or kind in ("module", "wire", "port"):
            continue
        if kind == "assign":
            fail(f"{path}: assign statements are not read ({statement.strip()[:60]})")
        if kind in ("input", "output", "inout"):
            for name in declared(statement):
                ports[name] = kind
            continue
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: unparsed statement '{statement.strip()[:80]}'")
        master, name = tokens[0], plain(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"{path}: unparsed connection of {name}")
            position += 3
            nets = []
            while tokens[position] != ")":
                token = tokens[position]
                if token not in "{},":
                    nets.append(None if "'" in token else token)
                position += 1
            pins[pin] = nets
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path}: no instances in module {top}")
    return ports, instances


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else None


class Design:
    def __init__(self, netlist, top, directions):
        self.top = top
        self.ports, self.instances = read_netlist(netlist, top)
        self.directions = directions
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                fail(f"{netlist}: no model of {master} ({name})")
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{netlist}: {master} has no pin {pin} ({name})")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[plain(net)] = (name, pin)
                    else:
                        self.loads[plain(net)].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def is_flop(self, name):
        return bool(SEQUENTIAL.match(self.master(name)))

    def is_anchor(self, name):
        master = self.master(name)
        return self.is_flop(name) or master == CLOCK_GATE or not master.startswith("sg13g2_")

    # registers, clock gates and macros keep their RTL names; the level's own registers have no unit prefix
    def anchor_unit(self, name):
        if unit_of(name):
            return unit_of(name)
        return self.top if self.is_flop(name) else name

    def outputs(self, name):
        master, pins = self.instances[name]
        return [plain(net) for pin, nets in pins.items() if self.directions[master][pin] == "output" for net in nets if net]

    def inputs(self, name):
        master, pins = self.instances[name]
        return [plain(net) for pin, nets in pins.items() if self.directions[master][pin] != "output" for net in nets if net]

    def gated(self, name):
        net = plain(self.instances[name][1]["CLK"][0])
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return False
            if self.master(driver[0]) == CLOCK_GATE:
                return True
            sources = self.inputs(driver[0])
            if len(sources) != 1:
                return False
            net = sources[0]
        return False

    def flop_groups(self):
        groups = defaultdict(list)
        for name in sorted(self.instances):
            if not self.is_flop(name):
                continue
            match = FLOP_NAME.match(name)
            if not match:
                fail(f"{self.top}: flip-flop {name} has no register name")
            groups[match["group"]].append((name, match["type"]))
        return groups


# cell internals are kept out of the activity file, which needs only the pins
def write_models(source, target, used):
    lines = open(source).read().split("\n")
    written = []
    ports = set()
    internal = False
    defined = set()
    for line in lines:
        words = line.replace(";", " ").replace(",", " ").replace("(", " ").replace(")", " ").split()
        if words and words[0] == "module":
            defined.add(words[1])
            ports = set(words[2:])
            internal = False
        elif words and words[0] in ("wire", "reg") and not internal and words[-1] not in ports:
            written.append("  /* verilator tracing_off */")
            internal = True
        written.append(line)
        if words and words[0] == "endmodule" and internal:
            written.append("/* verilator tracing_on */")
    missing = sorted(master for master in used if master.startswith("sg13g2_") and master not in defined and master != CLOCK_GATE)
    if missing:
        fail(f"no cell model for {', '.join(missing)}")
    open(target, "w").write("\n".join(written))


MONITOR = """module power_duty_{top} (
  input logic clk,
  input logic [{high}:0] q
);

  localparam int GROUPS = {groups};

  logic [{high}:0] last;
  logic released = 1'b0;
  int cycles = 0;
  int changes [GROUPS];

  initial begin
    foreach (changes[group])
      changes[group] = 0;
  end

  always @(posedge clk)
    released <= pi0_veto_tb.rst_n;

  always @(negedge clk) begin
    if (released) begin
      cycles++;
{compares}
    end
    last = q;
  end

  final begin
    $display("power_duty %m cycles %0d", cycles);
    for (int group = 0; group < GROUPS; group++)
      $display("power_duty %m group %0d %0d", group, changes[group]);
  end

endmodule

bind {top} power_duty_{top} power_duty (
  .clk(clk),
  .q({{
    {bits}}})
);

"""


# one monitor a level: a group counts a cycle when any of its Q pins differs from the cycle before
def write_monitor(design, handle):
    bits = []
    table = []
    for index, (group, flops) in enumerate(sorted(design.flop_groups().items())):
        low = len(bits)
        for name, kind in flops:
            nets = design.instances[name][1].get("Q") or [None]
            if nets[0] is None:
                fail(f"{design.top}: {name} has no Q net")
            bits.append(nets[0] + " " if nets[0].startswith("\\") else nets[0])
        table.append((index, group, low, len(bits) - 1))
    compares = "\n".join(f"      if (q[{high}:{low}] != last[{high}:{low}])\n        changes[{index}]++;"
                         for index, group, low, high in table)
    handle.write(MONITOR.format(top=design.top, high=len(bits) - 1, groups=len(table), compares=compares,
                                bits=",\n    ".join(reversed(bits))))
    return table


def main():
    command = sys.argv[1]
    if command == "models":
        source, target, *netlists = sys.argv[2:]
        used = set()
        for netlist in netlists:
            for statement in statements(netlist):
                words = statement.split()
                if len(words) > 2 and words[0].startswith("sg13g2_"):
                    used.add(words[0])
        write_models(source, target, used)
    elif command == "monitors":
        top_netlist, tile_netlist, target, groups_file, *models = sys.argv[2:]
        directions = read_modules(models + [tile_netlist])
        with open(target, "w") as handle, open(groups_file, "w") as groups:
            for netlist, top in ((top_netlist, "pi0_veto"), (tile_netlist, "pair_tile")):
                design = Design(netlist, top, directions)
                for index, group, low, high in write_monitor(design, handle):
                    groups.write(f"{top}\t{index}\t{group}\t{high - low + 1}\n")
    else:
        fail(f"unknown command {command}")


if __name__ == "__main__":
    main()
