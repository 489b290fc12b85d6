#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# NETLIST READING
# Both netlists are flat and hold cells only: no assigns and no constants.
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
PORT = re.compile(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")

# The clock leaf and scan chain of each unit's new registers are those of a register beside their loads: the
# response check's pulse at the response port's ready register, the link error registers at the read data.
CLOCK_REFERENCE = {"u_mem_if": "u_mem_if.mem_rsp_ready", "u_csr": "u_csr.csr_rdata[0]"}

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^BUFx")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:]
        self.ports = {}
        for match in PORT.finditer(body):
            direction, high, low, names = match.groups()
            for name in (n.strip() for n in names.split(",")):
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
        self.cells = {}
        for master, name, pins in (m.groups() for m in INSTANCE.finditer(body)):
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            self.cells[name] = (master, dict(PIN.findall(pins)))
        if not self.cells:
            raise SystemExit(f"eco1_patch: no cells in {path}")

    def register_index(self):
        """Registers and macros by name without the escape and the cell-type suffix."""
        index = {}
        for name, (master, _) in self.cells.items():
            if SEQUENTIAL.match(master):
                index[register_name(name)] = name
        return index


def register_name(verilog_name):
    return verilog_name.lstrip("\\").strip().split("$")[0]


def db_name(verilog_name):
    """The database's name of a Verilog identifier: an escaped one keeps its brackets escaped."""
    if verilog_name.startswith("\\"):
        return verilog_name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return verilog_name


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# PATCH
class Patch:
    def __init__(self, old, new, directions):
        self.old = old
        self.new = new
        self.directions = directions
        self.old_registers = old.register_index()
        self.new_registers = new.register_index()
        self.drivers = {}
        for name, (master, pins) in new.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
        self.old_loads = {}
        for name, (master, pins) in old.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "INPUT":
                    self.old_loads.setdefault(net, []).append((name, pin))
        self.cells = {}        # new cell name -> [master, {pin: net}, group]
        self.nets = set()      # new nets
        self.rewires = []      # (old cell, pin, net)
        self.mapped = {}       # net of the new netlist -> net of the database
        self.group = None
        self.chains = {}       # reference register -> new registers stitched in ahead of it

    def direction(self, master, pin):
        try:
            return self.directions[(master, pin)]
        except KeyError:
            raise SystemExit(f"eco1_patch: no direction for {master}/{pin} in the LEF files")

    def new_net(self, name):
        # Nets and cells must not share a name, which a netlist reader refuses.
        name = "eco1_net_" + re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\").strip())
        if name in self.nets:
            raise SystemExit(f"eco1_patch: net {name} made twice")
        self.nets.add(name)
        return name

    def add_cell(self, name, master, pins):
        if name in self.cells:
            raise SystemExit(f"eco1_patch: cell {name} made twice")
        self.cells[name] = [master, pins, self.group]

    def old_output(self, register, pin):
        """The database net on an output pin of an existing register."""
        cell = self.old_registers.get(register)
        if cell is None:
            raise SystemExit(f"eco1_patch: register {register} is not in the layout")
        net = self.old.cells[cell][1].get(pin)
        if net is None:
            raise SystemExit(f"eco1_patch: {register} has no {pin} net in the layout")
        return db_name(net)

    def port_input(self, port):
        """The buffered net of an input port, with a new input buffer where the layout reads the port nowhere."""
        loads = self.old_loads.get(port, [])
        if len(loads) == 1 and BUFFER.match(self.old.cells[loads[0][0]][0]):
            master, pins = self.old.cells[loads[0][0]]
            return db_name(pins["Y"])
        if loads:
            raise SystemExit(f"eco1_patch: input {port} has loads but no single buffer")
        net = self.new_net(f"input_{port}")
        self.add_cell(f"eco1_input_{re.sub(r'[^A-Za-z0-9_]', '_', port)}", "BUFx2_ASAP7_75t_R",
                      {"A": ("old", port), "Y": ("new", net)})
        return net

    def map_net(self, net):
        """The database net that carries a net of the new netlist, copying its cone where it has none."""
        if net in self.mapped:
            return self.mapped[net]
        if self.new.ports.get(net) == "input":
            buffered = self.port_input(net)
            self.mapped[net] = ("new" if buffered in self.nets else "old", buffered)
            return self.mapped[net]
        if net not in self.drivers:
            raise SystemExit(f"eco1_patch: net {net} of the new netlist has no driver")
        cell, pin = self.drivers[net]
        master, pins = self.new.cells[cell]
        register = register_name(cell)
        if SEQUENTIAL.match(master):
            if register in self.old_registers:
                self.mapped[net] = ("old", self.old_output(register, pin))
            else:
                self.mapped[net] = ("new", self.new_register(cell))
            return self.mapped[net]
        self.copy_cell(cell)
        return self.mapped[net]

    def copy_cell(self, cell):
        master, pins = self.new.cells[cell]
        copied = {}
        for pin, net in pins.items():
            if self.direction(master, pin) == "OUTPUT":
                self.mapped[net] = ("new", self.new_net(net))
                copied[pin] = self.mapped[net]
        self.add_cell("eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", cell.lstrip("\\").strip()), master, copied)
        for pin, net in pins.items():
            if self.direction(master, pin) == "INPUT":
                copied[pin] = self.map_net(net)

    def new_register(self, cell):
        """A register of the new netlist only: the same name as a scan flop, on the clock and chain of an existing
        register of its unit."""
        master, pins = self.new.cells[cell]
        if not master.startswith("DFFHQN"):
            raise SystemExit(f"eco1_patch: new register {cell} is a {master}, not a plain flop")
        unit = register_name(cell).split(".")[0]
        if unit not in CLOCK_REFERENCE:
            raise SystemExit(f"eco1_patch: no reference register for the clock and chain of {cell}")
        reference = db_name(self.old_registers[CLOCK_REFERENCE[unit]])
        output = self.new_net(pins["QN"])
        self.mapped[pins["QN"]] = ("new", output)
        connections = {"QN": ("new", output), "CLK": ("clock", reference), "SE": ("scan_enable", reference)}
        self.add_cell(db_name(cell), "SDFHx1_ASAP7_75t_R", connections)
        self.chains.setdefault(reference, []).append(db_name(cell))
        connections["D"] = self.map_net(pins["D"])
        return output


# RECTIFICATION
# The read data and read error of the register port take the two new offsets, and ID bit 0 becomes 1. Each changed
# register keeps its D net for every other access, behind a select.
def rectify(patch, changed):
    def qn(register):
        if register in patch.old_registers:
            return ("old", patch.old_output(register, "QN"))
        cell = patch.new_registers[register]
        return patch.map_net(patch.new.cells[cell][1]["QN"])

    def gate(name, master, **pins):
        output_pin = "Y"
        net = ("new", patch.new_net(name))
        connections = {output_pin: net}
        connections.update(pins)
        patch.add_cell(f"eco1_{name}", master, connections)
        return net

    patch.group = "rectify"
    address = [qn(f"u_axil.csr_addr[{bit}]") for bit in range(6)]    # inverted
    acknowledge = gate("csr_ack", "INVx1_ASAP7_75t_R", A=qn("u_csr.csr_ack"))
    access = gate("access", "NOR2x1_ASAP7_75t_R", A=qn("u_axil.csr_req"), B=acknowledge)
    high_zero = gate("address_high_zero", "AND3x1_ASAP7_75t_R", A=address[5], B=address[4], C=address[3])
    link_pair = gate("address_link", "NOR2x1_ASAP7_75t_R", A=address[2], B=address[1])
    select = gate("select_link", "AND3x1_ASAP7_75t_R", A=access, B=high_zero, C=link_pair)
    keep = gate("keep_old", "INVx1_ASAP7_75t_R", A=select)
    low_zero = gate("address_low_zero", "AND3x1_ASAP7_75t_R", A=address[2], B=address[1], C=address[0])
    select_id = gate("select_id", "AND3x1_ASAP7_75t_R", A=access, B=high_zero, C=low_zero)

    # count bit b at 0x1C (address bit 0 set) and the flag at 0x18 for bit 0
    for bit in range(16):
        register = f"u_csr.csr_rdata[{bit}]"
        old_d = ("old", db_name(patch.old.cells[patch.old_registers[register]][1]["D"]))
        count = qn(f"u_csr.link_count[{bit}]")
        if bit == 0:
            flag = qn("u_csr.link_error")
            address0 = gate("address0", "INVx1_ASAP7_75t_R", A=address[0])
            # value = address0 ? count : flag, from inverted inputs
            value_n = gate("link_value0_n", "AO22x1_ASAP7_75t_R", A1=address0, A2=count, B1=address[0], B2=flag)
            value = gate("link_value0", "NOR2x1_ASAP7_75t_R", A=value_n, B=keep)
            kept = gate("rdata0_kept", "OR2x2_ASAP7_75t_R", A=old_d, B=select_id)
            new_d = gate("rdata0_d", "AO21x1_ASAP7_75t_R", A1=keep, A2=kept, B=value)
        else:
            value = gate(f"link_value{bit}", "NOR3x1_ASAP7_75t_R", A=address[0], B=count, C=keep)
            new_d = gate(f"rdata{bit}_d", "AO21x1_ASAP7_75t_R", A1=keep, A2=old_d, B=value)
        patch.rewires.append((patch.old_registers[register], "D", new_d))
        changed.append(register)

    register = "u_csr.csr_error"
    old_d = ("old", db_name(patch.old.cells[patch.old_registers[register]][1]["D"]))
    new_d = gate("error_d", "AND2x2_ASAP7_75t_R", A=old_d, B=keep)
    patch.rewires.append((patch.old_registers[register], "D", new_d))
    changed.append(register)


# TCL
def brace(name):
    return "{" + name + "}"


def write_tcl(patch, out):
    out.write("# Written by scripts/eco1_patch.py from the 1.1 netlist and the layout's netlist. Do not edit.\n")
    for net in sorted(patch.nets):
        out.write(f"eco_net {brace(net)}\n")
    for name, (master, pins, group) in patch.cells.items():
        out.write(f"eco_cell {brace(name)} {master} {brace(group or 'cone')}\n")
    for name, (master, pins, group) in patch.cells.items():
        cell = name
        for pin, (kind, net) in sorted(pins.items()):
            if kind == "clock":
                out.write(f"eco_clock {brace(cell)} {pin} {brace(net)}\n")
            elif kind == "scan_enable":
                out.write(f"eco_scan_enable {brace(cell)} {pin} {brace(net)}\n")
            else:
                out.write(f"eco_connect {brace(cell)} {pin} {brace(net)}\n")
    for cell, pin, (kind, net) in patch.rewires:
        out.write(f"eco_rewire {brace(db_name(cell))} {pin} {brace(net)}\n")
    for reference, cells in patch.chains.items():
        out.write(f"eco_chain {brace(reference)} {' '.join(brace(cell) for cell in cells)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_netlist", help="netlist of the routed layout (release 1.0)")
    parser.add_argument("new_netlist", help="synthesized 1.1 netlist")
    parser.add_argument("output", help="Tcl patch for flow/eco1.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + \
        glob.glob(os.path.join(args.lef_dir, "fakeram*.lef"))
    if not lefs:
        raise SystemExit(f"eco1_patch: no LEF files in {args.lef_dir}")
    old = Netlist(args.layout_netlist)
    new = Netlist(args.new_netlist)
    patch = Patch(old, new, read_directions(lefs))

    # The registers that only the new netlist has, with their cones
    added = sorted(set(patch.new_registers) - set(patch.old_registers))
    expected = {"u_mem_if.link_mismatch", "u_csr.link_error"} | {f"u_csr.link_count[{bit}]" for bit in range(16)}
    if set(added) != expected:
        raise SystemExit(f"eco1_patch: new registers {added}, expected {sorted(expected)}")
    missing = sorted(set(patch.old_registers) - set(patch.new_registers))
    if missing:
        raise SystemExit(f"eco1_patch: registers of the layout missing from the new netlist: {missing[:5]}")
    for register in added:
        patch.group = register
        patch.map_net(new.cells[patch.new_registers[register]][1]["QN"])

    changed = []
    rectify(patch, changed)
    with open(args.output, "w") as out:
        write_tcl(patch, out)
    print(f"eco1_patch: {len(added)} registers added, {len(changed)} registers changed, "
          f"{len(patch.cells)} cells and {len(patch.nets)} nets added, {len(patch.rewires)} pins rewired")


if __name__ == "__main__":
    main()
