#!/usr/bin/env python3
import argparse
import os
import re
import sys

STDCELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
EXTRA_CYCLES = 200

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+?)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def parse(path, top):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    cells = []
    aliases = []
    for statement in body.split(";"):
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in names.split(","):
                width = int(high) - int(low) + 1 if high is not None else 1
                ports[name.strip()] = (direction, width, int(low) if low is not None else 0)
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in ("module", "wire", "reg"):
            master, name, pins = instance.groups()
            connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
            cells.append((master, name.strip(), connections))
    return ports, cells, aliases


def trace_chains(ports, cells, aliases, chains):
    loads = {}
    for master, name, connections in cells:
        for pin, net in connections.items():
            loads.setdefault(net, []).append((master, name, pin, connections))
    # An assign joins two names of one net; the port side is the load.
    for target, source in aliases:
        loads.setdefault(source, []).append(("assign", target, "A", {"A": source, "Y": target}))

    def next_stop(net):
        """The one scan input or scan_out port that the net reaches through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for master, name, pin, connections in loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted, connections))
                elif (PASS_CELL.match(master) or master == "assign") and pin == "A":
                    output = connections.get("Y")
                    if output:
                        queue.append((output, inverted ^ ("INV" in master)))
        return found

    traced = {}
    on_chain = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                sys.exit(f"chain {chain}: after {length} flops the chain reaches {len(stops)} places: "
                         + ", ".join(str(stop[1]) for stop in stops[:5]))
            stop = stops[0]
            parity ^= stop[2]
            if stop[0] == "port":
                if stop[1] != f"scan_out[{chain}]":
                    sys.exit(f"chain {chain} ends at {stop[1]}")
                break
            name, connections = stop[1], stop[3]
            if name in on_chain:
                sys.exit(f"chain {chain}: {name} is on a chain already")
            on_chain.add(name)
            length += 1
            parity ^= 1                      # the scan flop drives QN only
            net = connections.get("QN")
            if net is None:
                sys.exit(f"chain {chain}: {name} has no QN net")
        traced[chain] = (length, parity)
    # Spare flops of the fast grade stand off the chains with CLK and SE tied, until a fix takes one into use.
    tied = {net for master, _, connections in cells if master.startswith("TIE")
            for pin, net in connections.items() if pin in ("H", "L")}
    spares = {name for master, name, connections in cells if SCAN_FLOP.match(master)
              and connections.get("CLK") in tied and connections.get("SE") in tied}
    if spares:
        print(f"{len(spares)} spare flops with CLK and SE tied are left out of the chains")
    flops = {name for master, name, _ in cells if SCAN_FLOP.match(master)} - spares
    missing = sorted(flops - on_chain)
    if missing:
        sys.exit(f"{len(missing)} scan flops are on no chain: {' '.join(missing[:5])}")
    return traced, len(flops)


def testbench(top, ports, traced, period):
    chains = len(traced)
    longest = max(length for length, _ in traced.values())
    cycles = longest + EXTRA_CYCLES
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  localparam int CHAINS = %d;" % chains,
        "  localparam int CYCLES = %d;" % cycles,
        "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(traced[c][0]) for c in range(chains)),
        "  localparam bit INVERTS [CHAINS] = '{%s};" % ", ".join(str(traced[c][1]) for c in range(chains)),
        "",
        "  logic clk = 0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  logic [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] sent [CYCLES+1];",
        "  logic [31:0] lfsr = 32'hace1_2024;",
        "  int checked [CHAINS];",
        "  int errors [CHAINS];",
        "",
        "  always #%g clk = ~clk;" % (period / 2),
        "",
        f"  {top} dut (",
    ]
    connections = []
    for name, (direction, width, _) in sorted(ports.items()):
        if name in ("clk", "aclk"):
            connections.append(f"    .{name}(clk)")
        elif name in ("scan_en", "test_mode", "rst_n", "aresetn"):
            connections.append(f"    .{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Inputs change and outputs are read at the falling edge, half a",
        "  // period from the shifting edge.",
        "  initial begin",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "        sent[cycle][chain] = lfsr[0];",
        "      end",
        "      scan_in = sent[cycle];",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== (sent[cycle - LENGTH[chain] + 1][chain] ^ INVERTS[chain])) begin",
        "            if (errors[chain] < 5)",
        "              $display(\"chain %0d, cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
        "                       sent[cycle - LENGTH[chain] + 1][chain] ^ INVERTS[chain]);",
        "            errors[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "    begin",
        "      int passed = 0;",
        "      int failed = 0;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        $display(\"chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong\", chain, LENGTH[chain],",
        "                 INVERTS[chain] ? \"inverting\" : \"upright\", checked[chain], errors[chain]);",
        "        if (errors[chain] == 0 && checked[chain] > 0) passed++;",
        "        else failed++;",
        "      end",
        "      $display(\"chains: %0d passed, %0d failed\", passed, failed);",
        "      if (failed > 0) $fatal(1, \"scan shift failed\");",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift simulation of a routed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("macro_models", nargs="*", help="models of the macros in the netlist")
    parser.add_argument("--top", default="ifr_engine")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    args = parser.parse_args()

    ports, cells, aliases = parse(args.netlist, args.top)
    traced, flops = trace_chains(ports, cells, aliases, args.chains)
    for chain, (length, parity) in sorted(traced.items()):
        print(f"chain {chain}: {length} flops, {'inverting' if parity else 'upright'}")
    print(f"{flops} scan flops, all on chains")

    # The kit's cell models are of the RVT flavour only, and the other
    # flavours have the same function, so the simulation copy of the netlist
    # names RVT cells.
    os.makedirs(args.out_dir, exist_ok=True)
    netlist_copy = os.path.join(args.out_dir, "netlist.v")
    with open(args.netlist) as source, open(netlist_copy, "w") as copy:
        copy.write(re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", source.read()))
    bench = os.path.join(args.out_dir, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(args.top, ports, traced, args.period))
    files = [f"-v {os.path.join(STDCELL_DIR, name)}" for name in sorted(os.listdir(STDCELL_DIR))
              if name.startswith("asap7sc7p5t_") and name.endswith(".v")]
    files += [f"-v {os.path.abspath(model)}" for model in args.macro_models]
    files += [os.path.abspath(netlist_copy), os.path.abspath(bench)]
    with open(os.path.join(args.out_dir, "scan_shift.f"), "w") as out:
        out.write("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
