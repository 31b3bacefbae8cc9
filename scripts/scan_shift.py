#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);", re.M)
VT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(L|SL|R)$")
SPARE_PREFIX = "spare_"


class Failure(Exception):
    pass


def verilog_name(name):
    # the database escapes bus brackets, the netlist escapes the whole identifier
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][\w$]*", plain):
        return plain
    return "\\" + plain + " "


def module_text(text, name):
    match = re.search(r"^\s*module\s+" + re.escape(name) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"module {name} not found in the netlist")
    return match.group(0)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M)
    if not modules:
        raise Failure(f"{path} holds no module")
    instantiated = set()
    bodies = {name: module_text(text, name) for name in modules}
    for name, body in bodies.items():
        for cell, _ in INSTANCE.findall(body):
            if cell not in KEYWORDS:
                instantiated.add(cell)
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top modules: {' '.join(tops)}")
    top = tops[0]
    body = bodies[top]
    header_end = body.index(";")
    ports = []
    for direction, msb, lsb, names in DECLARATION.findall(body):
        for port in names.split(","):
            port = port.strip()
            if port:
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                ports.append((direction, port, width, msb, lsb))
    if not ports:
        raise Failure(f"no port declarations in module {top}")
    cells = {}
    for cell, instance in INSTANCE.findall(body[header_end:]):
        if cell in KEYWORDS:
            continue
        cells[instance.strip()] = cell
    submodules = {name for name in modules if name != top}
    return text, top, ports, cells, submodules


def read_chains(path):
    chains = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
                    raise Failure(f"{path}:{number}: unparsed chain line '{line}'")
                current = {"index": int(fields[1]), "domain": fields[2], "length": int(fields[3]), "flops": []}
                chains.append(current)
            elif current is None or len(fields) != 1:
                raise Failure(f"{path}:{number}: unparsed line '{line}'")
            else:
                current["flops"].append(fields[0])
    if not chains:
        raise Failure(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"] or not chain["length"]:
            raise Failure(f"chain {chain['index']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        raise Failure(f"{path}: chain indices {indices} are not 0 to {len(chains) - 1}")
    return sorted(chains, key=lambda chain: chain["index"])


def check_chains(chains, cells, ports):
    port_widths = {port: width for _, port, width, _, _ in ports}
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in port_widths:
            raise Failure(f"the netlist has no port {port}")
    if len(chains) > port_widths["scan_in"] or len(chains) > port_widths["scan_out"]:
        raise Failure(f"{len(chains)} chains for {port_widths['scan_in']} scan_in bits")
    seen = {}
    for chain in chains:
        if port_widths.get(chain["domain"]) != 1:
            raise Failure(f"chain {chain['index']}: domain {chain['domain']} is not a clock port of the netlist")
        for flop in chain["flops"]:
            name = verilog_name(flop).strip()
            if name not in cells:
                raise Failure(f"chain {chain['index']}: {flop} is not in the netlist")
            if not cells[name].startswith("SDFH"):
                raise Failure(f"chain {chain['index']}: {flop} is a {cells[name]}, not a scan flop")
            if name in seen:
                raise Failure(f"{flop} is on chains {seen[name]} and {chain['index']}")
            seen[name] = chain["index"]
    # spare flops are tied off and on no chain
    missing = [name for name, cell in cells.items()
               if cell.startswith("SDF") and name not in seen and not name.startswith(SPARE_PREFIX)]
    if missing:
        raise Failure(f"{len(missing)} scan flops of the netlist are on no chain, {missing[0]} first")


def kit_models(kit_dirs):
    modules = {}
    primitives = {}
    files = []
    for directory in kit_dirs:
        files += sorted(glob.glob(os.path.join(directory, "**", "asap7sc7p5t_*.v"), recursive=True))
        files += sorted(glob.glob(os.path.join(directory, "**", "empty.v"), recursive=True))
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+([A-Za-z_][\w$]*).*?^\s*endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^\s*primitive\s+([A-Za-z_][\w$]*).*?^\s*endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    if not modules:
        raise Failure(f"no ASAP7 cell models under {' '.join(kit_dirs)}")
    return modules, primitives, files


def project_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", handle.read(), re.M))
    return names


def without_timing(text):
    # the timing gates of every flop are evaluated on each D change and only slow the run; the delayed_
    # copies of the inputs are driven by the timing checks, so they go with them and the function takes the pins
    if "// Timing" not in text:
        return text
    function, _, _ = text.partition("// Timing")
    function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
    inputs = set()
    for names in re.findall(r"^\s*input\s+([^;]*);", function, re.M):
        inputs.update(name.strip() for name in names.split(","))

    def declaration(match):
        names = [name.strip() for name in match.group(1).split(",") if name.strip() not in inputs]
        return f"\twire {', '.join(names)};" if names else ""

    function = re.sub(r"^\s*wire\s+([^;]*);", declaration, function, flags=re.M)
    return function.rstrip() + "\nendmodule"


def flop_output_delay(text):
    # flop outputs change 10 ps after the edge: the clock tree's buffers add only delta cycles here, so a flop
    # four or more buffers deeper than its chain neighbour took the neighbour's new value in the same edge
    if "altos_dff (" not in text:
        return text
    return re.sub(r"\bbuf\s*\((\s*Q\w*\s*,)", r"buf #0.01 (\1", text)


def write_cell_library(path, cell_types, provided, kit_dirs):
    modules, primitives, files = kit_models(kit_dirs)
    # the kit has only the RVT view; the L and SL cells take the same function under their own names
    out = ["`timescale 1ns/10ps"]
    missing = []
    for cell in sorted(cell_types):
        if cell in provided:
            continue
        match = VT_SUFFIX.match(cell)
        kit_name = match.group(1) + "_ASAP7_75t_R" if match else cell
        if kit_name not in modules:
            missing.append(cell)
            continue
        text = re.sub(r"\bmodule\s+" + re.escape(kit_name) + r"\b", "module " + cell, modules[kit_name], count=1)
        out.append(flop_output_delay(without_timing(text)))
    if missing:
        raise Failure(f"no cell model for {' '.join(missing)}")
    out += primitives.values()
    with open(path, "w") as handle:
        handle.write("\n\n".join(out) + "\n")
    return files


def instance_statement(text, flop):
    name = verilog_name(flop).strip()
    start = re.search(r"^\s*[A-Za-z_][\w$]*\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not start:
        raise Failure(f"{flop} not found in the netlist")
    return start.start(), text.index(";", start.end())


SCAN_INPUT = re.compile(r"\.SI\s*\(((?:[^()]|\([^()]*\))*)\)")


def break_netlist(text, chains, index, mode, path):
    # cut: the middle flop's SI is left open; skip: the next flop takes the middle flop's SI, so the chain
    # is one flop shorter than listed
    flops = chains[index]["flops"]
    position = len(flops) // 2
    if position + 1 >= len(flops):
        raise Failure(f"chain {index} is too short to break")
    start, end = instance_statement(text, flops[position])
    statement = text[start:end]
    connections = SCAN_INPUT.findall(statement)
    if len(connections) != 1:
        raise Failure(f"{flops[position]} has {len(connections)} SI connections")
    if mode == "cut":
        changed = text[:start] + SCAN_INPUT.sub(".SI()", statement) + text[end:]
        action = f"SI of {flops[position]} left open"
    else:
        start, end = instance_statement(text, flops[position + 1])
        statement = text[start:end]
        rewired = SCAN_INPUT.sub(lambda match: f".SI({connections[0]})", statement)
        changed = text[:start] + rewired + text[end:]
        action = f"{flops[position + 1]} takes the SI of {flops[position]}, which drops out"
    with open(path, "w") as handle:
        handle.write(changed)
    return f"chain {index} {mode} at position {position}: {action}"


def write_testbench(path, top, ports, chains, seed, extra_bits, period):
    count = len(chains)
    domains = []
    for chain in chains:
        if chain["domain"] not in domains:
            domains.append(chain["domain"])
    # each domain shifts a pattern longer than its longest chain, and then one more chain length to see it all
    shifts = {domain: 2 * max(c["length"] for c in chains if c["domain"] == domain) + extra_bits for domain in domains}
    depth = max(shifts.values()) + 1
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    lines.append("  // ports")
    connections = []
    values = []
    for direction, port, width, msb, lsb in ports:
        vector = f"[{msb}:{lsb}] " if msb else ""
        if direction == "input":
            if port in domains:
                value = "1'b0"
            elif port in ("scan_en", "scan_mode") or port.endswith("_rst_n"):
                value = f"{width}'b" + "1" * width
            else:
                value = f"{width}'b0"
            lines.append(f"  reg {vector}{port};")
            values.append(f"    {port} = {value};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f".{port}({port})")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join("      " + connection for connection in connections))
    lines += ["  );", ""]

    # assigned at time 0 rather than declared with a value, so that the clock gate latches see the event and
    # open before the first rising edge
    lines.append("  // shift mode")
    lines += ["  initial begin"] + values + ["  end", ""]

    lines.append("  // clocks")
    half = period / 2
    for number, domain in enumerate(domains):
        offset = half + number * period / (2 * len(domains))
        lines.append(f"  initial begin #{offset:.3f}; forever begin {domain} = 1'b1; #{half:.3f}; {domain} = 1'b0; #{half:.3f}; end end")
    lines.append("")

    lines.append("  // chain state")
    lines.append(f"  integer length [0:{count - 1}];")
    lines.append(f"  integer shifts [0:{count - 1}];")
    lines.append(f"  integer checked [0:{count - 1}];")
    lines.append(f"  integer wrong [0:{count - 1}];")
    lines.append(f"  integer first_wrong [0:{count - 1}];")
    lines.append(f"  integer flush_known [0:{count - 1}];")
    lines.append(f"  reg first_expected [0:{count - 1}];")
    lines.append(f"  reg first_seen [0:{count - 1}];")
    lines.append(f"  reg [31:0] state [0:{count - 1}];")
    lines.append(f"  reg pattern [0:{count * depth - 1}];")
    lines.append("  integer index;")
    lines.append("  initial begin")
    for chain in chains:
        i = chain["index"]
        lines.append(f"    length[{i}] = {chain['length']};")
        lines.append(f"    shifts[{i}] = {shifts[chain['domain']]};")
        lines.append(f"    state[{i}] = 32'd{(seed * 2654435761 + i * 40503 + 1) % (2 ** 32) or 1};")
    lines += [
        f"    for (index = 0; index < {count}; index = index + 1) begin",
        "      checked[index] = 0;",
        "      wrong[index] = 0;",
        "      first_wrong[index] = -1;",
        "      flush_known[index] = -1;",
        "    end",
        "  end",
        "",
    ]

    lines += [
        "  // after `shift` rising edges, scan_out shows the bit that went in `length` edges earlier, inverted once per flop",
        "  task step(input integer chain, input integer shift);",
        "    reg seen;",
        "    reg expected;",
        "    reg next;",
        "    begin",
        "      seen = scan_out[chain];",
        "      if (shift > 0 && shift < length[chain]) begin",
        "        if (seen !== 1'bx && flush_known[chain] < 0)",
        "          flush_known[chain] = shift;",
        "      end else if (shift >= length[chain]) begin",
        f"        expected = pattern[chain * {depth} + shift - length[chain]] ^ length[chain][0];",
        "        checked[chain] = checked[chain] + 1;",
        "        if (seen !== expected) begin",
        "          if (wrong[chain] == 0) begin",
        "            first_wrong[chain] = shift;",
        "            first_expected[chain] = expected;",
        "            first_seen[chain] = seen;",
        "          end",
        "          wrong[chain] = wrong[chain] + 1;",
        "        end",
        "      end",
        "      state[chain] = state[chain] ^ (state[chain] << 13);",
        "      state[chain] = state[chain] ^ (state[chain] >> 17);",
        "      state[chain] = state[chain] ^ (state[chain] << 5);",
        "      next = state[chain][0];",
        f"      pattern[chain * {depth} + shift] = next;",
        "      scan_in[chain] = next;",
        "    end",
        "  endtask",
        "",
    ]

    lines.append("  // shift on every domain at once, new data and the check on the falling edge")
    for domain in domains:
        members = [chain["index"] for chain in chains if chain["domain"] == domain]
        lines += [
            f"  integer {domain}_shift = 0;",
            f"  reg {domain}_done = 1'b0;",
            "  initial begin",
            "    #1;",
        ]
        lines += [f"    step({i}, 0);" for i in members]
        lines += [
            f"    while ({domain}_shift < {shifts[domain]}) begin",
            f"      @(negedge {domain});",
            f"      {domain}_shift = {domain}_shift + 1;",
        ]
        lines += [f"      step({i}, {domain}_shift);" for i in members]
        lines += ["    end", f"    {domain}_done = 1'b1;", "  end", ""]

    done = " && ".join(f"{domain}_done" for domain in domains)
    lines += [
        "  // report",
        "  integer failed;",
        "  initial begin",
        f"    wait ({done});",
        "    failed = 0;",
    ]
    for chain in chains:
        i = chain["index"]
        label = f"chain {i} {chain['domain']} length {chain['length']}"
        lines += [
            f"    if (wrong[{i}] == 0 && flush_known[{i}] < 0 && checked[{i}] > length[{i}])",
            f"      $display(\"{label}: pass, %0d bits checked after %0d flush shifts\", checked[{i}], length[{i}]);",
            "    else begin",
            "      failed = failed + 1;",
            f"      $display(\"{label}: FAIL, %0d of %0d bits wrong, first at shift %0d (expected %b, saw %b)\",",
            f"        wrong[{i}], checked[{i}], first_wrong[{i}], first_expected[{i}], first_seen[{i}]);",
            f"      if (flush_known[{i}] >= 0)",
            f"        $display(\"{label}: FAIL, scan_out known at shift %0d, during the flush\", flush_known[{i}]);",
            "    end",
        ]
    lines += [
        "    if (failed == 0) $display(\"SCAN SHIFT PASS\");",
        "    else $display(\"SCAN SHIFT FAIL %0d chains\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return shifts


def main():
    parser = argparse.ArgumentParser(description="builds the scan shift testbench")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out_dir")
    parser.add_argument("--break", dest="break_chain", type=int)
    parser.add_argument("--skip", dest="skip_chain", type=int)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra-bits", type=int, default=64)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--kit", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    options = parser.parse_args()

    try:
        text, top, ports, cells, submodules = read_netlist(options.netlist)
        chains = read_chains(options.chains)
        check_chains(chains, cells, ports)

        netlist = options.netlist
        for mode, index in (("cut", options.break_chain), ("skip", options.skip_chain)):
            if index is None:
                continue
            if netlist != options.netlist:
                raise Failure("one break at a time")
            if not 0 <= index < len(chains):
                raise Failure(f"no chain {index} to break")
            netlist = os.path.join(options.out_dir, "netlist_break.v")
            print("break: " + break_netlist(text, chains, index, mode, netlist))

        provided = project_modules(options.model) | submodules
        kit_files = write_cell_library(os.path.join(options.out_dir, "cells.v"), set(cells.values()), provided, options.kit)
        shifts = write_testbench(os.path.join(options.out_dir, "scan_shift_tb.v"), top, ports, chains,
                                 options.seed, options.extra_bits, options.period)
    except (Failure, OSError, ValueError) as error:
        print(f"error: {error}")
        return 1

    with open(os.path.join(options.out_dir, "netlist.path"), "w") as handle:
        handle.write(netlist + "\n")
    for chain in chains:
        print(f"chain {chain['index']} {chain['domain']} length {chain['length']}, {shifts[chain['domain']]} shifts")
    print(f"models: {len(set(cells.values()))} cell types, kit files {' '.join(os.path.basename(f) for f in kit_files)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
