#!/usr/bin/env python3
import argparse
import math
import re
import sys

# NETLIST AND PLACES
# The fast layouts come from one netlist, so the cells that synthesis named (_NNNNN_) are the same in both
# revisions. Repair buffers and their nets differ, and are found by their function.
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.cells = {}
        self.loads = {}
        self.driver = {}
        for master, name, pins in (m.groups() for m in INSTANCE.finditer(body)):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\").rstrip()
            connections = {pin: net.lstrip("\\").rstrip() for pin, net in PIN.findall(pins)}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def pin(self, cell, pin):
        if cell not in self.cells:
            sys.exit(f"eco2_patch.py: no cell {cell} in the netlist")
        master, connections = self.cells[cell]
        if pin not in connections:
            sys.exit(f"eco2_patch.py: {cell} ({master}) has no pin {pin}")
        return connections[pin]

    def master(self, cell):
        return self.cells[cell][0]

    # the register behind a net, through buffers and inverters
    def register(self, net):
        while net in self.driver:
            cell, _ = self.driver[net]
            if not self.master(cell).startswith(("BUF", "INV")):
                return cell
            net = self.pin(cell, "A")
        return ""


def places(def_path, dbu=1000.0):
    text = open(def_path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {name.replace("\\", ""): (master, int(x) / dbu, int(y) / dbu)
            for name, master, x, y in COMPONENT.findall(section)}


def expect(condition, message):
    if not condition:
        sys.exit(f"eco2_patch.py: {message}")


# POINTS OF THE CHANGE
# The read count's zero test enters the cursor's read term and its complement the acknowledgement term, and the
# write count's zero test enters the reset term of the registered acknowledgement, so that no new gate sits on a
# net that carries mem_rsp_valid or the accept. The ID register's version field goes from 1 to 2.
def points(netlist):
    found = {}

    # cursor idle (cur_state == CUR_IDLE) and its complement
    idle = netlist.pin("_49827_", "Y")
    expect(all(netlist.register(netlist.pin("_49827_", pin)).startswith("u_mem_if.cur_state[") for pin in "ABC"),
           "_49827_ is not the cursor's idle test")
    expect(netlist.pin("_49828_", "A") == idle, "_49828_ does not invert the idle test")
    active = netlist.pin("_49828_", "Y")
    expect(netlist.pin("_49829_", "B") == active, "the read term _49829_ does not take the active cursor")
    expect(netlist.pin("_54855_", "B") == idle, "the acknowledgement term _54855_ does not take the idle test")
    found["idle"] = idle

    # read count zero test, as the read check takes it
    zero_reads = netlist.pin("_54844_", "C")
    driver = netlist.driver[zero_reads][0]
    expect(driver == "_34134_" or (netlist.master(driver).startswith("BUF")
                                   and netlist.pin(driver, "A") == netlist.pin("_34134_", "Y")),
           f"{zero_reads} is not the read count's zero test")
    found["zero_reads"] = zero_reads

    # write count zero test (writes_left == 0) and the reset term of ack_seen
    found["zero_writes"] = netlist.pin("_54852_", "Y")
    expect(netlist.pin("_54854_", "C") == found["zero_writes"], "_54852_ does not feed the acknowledgement check")
    found["ack_reset"] = netlist.pin("_54986_", "A")
    expect(netlist.pin("_54986_", "B") == netlist.pin("_54855_", "Y"), "_54986_ does not take the acknowledgement")
    expect(netlist.pin("u_mem_if.ack_seen$_SDFF_PP0_", "D") == netlist.pin("_54986_", "Y"),
           "_54986_ does not drive ack_seen")

    # ID register bits 0 and 1
    found["id_hit_n"] = netlist.pin("_37131_", "Y")
    expect(netlist.pin("_37132_", "E") == found["id_hit_n"], "_37132_ does not take the ID decode")
    expect(netlist.pin("u_csr.csr_rdata[0]$_DFFE_PP_", "D") == netlist.pin("_37135_", "Y"), "bit 0 select")
    expect(netlist.pin("_37135_", "A1") == netlist.pin("_37132_", "Y"), "bit 0 terms")
    found["bit1_terms"] = netlist.pin("_37142_", "Y")
    expect(netlist.pin("_37143_", "A1") == found["bit1_terms"], "bit 1 terms")
    expect(netlist.pin("u_csr.csr_rdata[1]$_DFFE_PP_", "D") == netlist.pin("_37143_", "Y"), "bit 1 select")
    return found


# Buffered copies of the synchronized reset's complement (QN of the second stage, through buffers and pairs of
# inverters)
def reset_complements(netlist):
    start = netlist.pin("u_rst_sync.stage2$_DFF_P_", "QN")
    found = []
    stack = [(start, 0)]
    seen = {start}
    while stack:
        net, inverted = stack.pop()
        if not inverted:
            found.append(net)
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.master(cell)
            if master.startswith(("BUF", "INV")) and pin == "A":
                out = netlist.pin(cell, "Y")
                if out not in seen:
                    seen.add(out)
                    stack.append((out, inverted ^ master.startswith("INV")))
    return found


def main():
    parser = argparse.ArgumentParser(description="Maps the release 1.3 change onto spare cells of a fast layout.")
    parser.add_argument("netlist", help="final netlist of the fast layout")
    parser.add_argument("def_file", help="its final DEF, for the places")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--record", help="table of the spares used and the nets changed")
    parser.add_argument("--verilog", help="also write the patched netlist")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    place = places(args.def_file)
    found = points(netlist)
    used = set()

    def driver_place(net):
        cell = netlist.driver[net][0]
        return place[cell][1:]

    def spare(kind, near):
        x = sum(p[0] for p in near) / len(near)
        y = sum(p[1] for p in near) / len(near)
        best = None
        for name, (master, sx, sy) in place.items():
            if re.fullmatch(rf"spare_\d+_\d+_{kind}", name) and name not in used:
                distance = math.hypot(sx - x, sy - y)
                if best is None or distance < best[0]:
                    best = (distance, name)
        expect(best is not None, f"no free spare {kind}")
        used.add(best[1])
        return best[1]

    # spare, its pins and nets, the cell pins moved to its output
    changes = []
    read_points = [place["_49827_"][1:], driver_place(found["zero_reads"])]
    active_spare = spare("nor2", read_points + [place["_49829_"][1:]])
    changes.append(("eco2_read_active", active_spare, {"A": found["idle"], "B": found["zero_reads"]},
                    [("_49829_", "B")], "cursor active with a read beat outstanding"))
    idle_spare = spare("or2", read_points + [place["_54855_"][1:]])
    changes.append(("eco2_ack_idle", idle_spare, {"A": found["idle"], "B": found["zero_reads"]},
                    [("_54855_", "B")], "cursor idle or no read beat outstanding"))

    ack_spare = spare("nor2", [driver_place(found["zero_writes"]), place["_54986_"][1:]])
    spare_at = place[ack_spare][1:]
    complement = min(reset_complements(netlist),
                     key=lambda net: math.hypot(driver_place(net)[0] - spare_at[0],
                                                driver_place(net)[1] - spare_at[1]))
    changes.append(("eco2_ack_reset", ack_spare, {"A": complement, "B": found["zero_writes"]},
                    [("_54986_", "A")], "out of reset with a write outstanding"))

    one_spare = spare("inv1", [place["_37132_"][1:]])
    changes.append(("eco2_id_one", one_spare, {}, [("_37132_", "E")], "constant 1: bit 0 leaves the ID decode"))
    bit1_spare = spare("and2", [driver_place(found["bit1_terms"]), driver_place(found["id_hit_n"]),
                                place["_37143_"][1:]])
    changes.append(("eco2_id_bit1", bit1_spare, {"A": found["bit1_terms"], "B": found["id_hit_n"]},
                    [("_37143_", "A1")], "bit 1 takes the ID decode"))

    with open(args.patch, "w") as out:
        for net, cell, inputs, moved, reason in changes:
            out.write(f"# {reason}\n")
            out.write(f"eco_net {net}\n")
            for pin, source in inputs.items():
                out.write(f"eco_rewire {cell} {pin} {{{source}}}\n")
            out.write(f"eco_connect {cell} Y {net}\n")
            for target, pin in moved:
                out.write(f"eco_rewire {{{target}}} {pin} {net}\n")

    if args.record:
        with open(args.record, "w") as out:
            out.write("net\tspare\tmaster\tx_um\ty_um\tinputs\tmoved_pins\tfarthest_load_um\treason\n")
            for net, cell, inputs, moved, reason in changes:
                master, x, y = place[cell]
                reach = max(math.hypot(place[t][1] - x, place[t][2] - y) for t, _ in moved)
                out.write(f"{net}\t{cell}\t{master}\t{x:.3f}\t{y:.3f}\t"
                          + ",".join(f"{pin}={source}" for pin, source in inputs.items()) + "\t"
                          + ",".join(f"{t}/{pin}(was {netlist.pin(t, pin)})" for t, pin in moved)
                          + f"\t{reach:.1f}\t{reason}\n")

    if args.verilog:
        text = open(args.netlist).read()

        def set_pin(text, cell, pin, net):
            pattern = re.compile(r"(\b" + re.escape(cell) + r"\s*\()(.*?)(\);)", re.S)
            match = pattern.search(text)
            expect(match is not None, f"no cell {cell} in the netlist text")
            body = match.group(2)
            new_body, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", f".{pin}({net})", body)
            if count == 0:
                new_body = body + f",\n    .{pin}({net})"
            return text[:match.start(2)] + new_body + text[match.end(2):]

        wires = "".join(f" wire {net};\n" for net, *_ in changes)
        text = text.replace(");\n", ");\n" + wires, 1)
        for net, cell, inputs, moved, reason in changes:
            for pin, source in inputs.items():
                text = set_pin(text, cell, pin, source if not source.startswith("u_") else "\\" + source + " ")
            text = set_pin(text, cell, "Y", net)
            for target, pin in moved:
                text = set_pin(text, target, pin, net)
        open(args.verilog, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
