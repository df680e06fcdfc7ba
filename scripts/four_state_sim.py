#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

FLAVORS = ("R", "L", "SL")
CLOCK_PERIODS_NS = {"clk_a": 0.986, "clk_b": 1.314, "clk_link": 2.222}
RESETS = ("rst_core_n", "rst_link_n", "rst_cfg_n")
RESET_CYCLES = 16
FLOP_DELAY_NS = 0.1
DIVIDER_FLOP = "clock_divider.toggle_flop"
DIVIDER_DELAY_NS = 0.05
CONTROL_OUTPUTS = ("pix_hsync", "pix_vsync", "pix_de", "cfg_irq", "s_axi_awready", "s_axi_wready",
                   "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "cfg_clk_out", "scan_out")
# host accesses after reset: reads of UPDATE_STATE and SCAN_ROW, a TABLE write (write 1 of band 0) and a read
# of the entry, and once the second line has started, SCAN_ROW and UPDATE_STATE again
AXI_INPUTS = {"s_axi_awaddr": 16, "s_axi_awvalid": 1, "s_axi_wdata": 32, "s_axi_wstrb": 4, "s_axi_wvalid": 1,
              "s_axi_bready": 1, "s_axi_araddr": 16, "s_axi_arvalid": 1, "s_axi_rready": 1}
AXI_FIRST_READS = (("UPDATE_STATE", 0x0028), ("SCAN_ROW", 0x000C))
SECOND_LINE_NS = 3500.0
AXI_WAIT_CYCLES = 400
ANSWERED_PATTERN = re.compile(r"answered (\d+) of (\d+), (\d+) unknown")
CELL_PATTERN = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
MODEL_PATTERN = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)


def stop(message):
    print(f"four_state_sim: {message}")
    sys.exit(2)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        stop(f"{what} not found: {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        stop(f"{name} is not installed")


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        print("".join(tail), end="")
        stop(f"{command[0]} exited with {result.returncode}, see {log}")


# netlist

def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^module {re.escape(top)}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not match:
        stop(f"module {top} not found in {path}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", body, re.M):
        ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    needed = list(CLOCK_PERIODS_NS) + list(RESETS) + ["scan_clk", "test_mode", "scan_en"] + list(CONTROL_OUTPUTS)
    missing = [name for name in needed if name not in ports]
    if missing:
        stop(f"{top} in {path} has no ports {', '.join(missing)}")
    if not re.search(rf"^\s*\w+\s+\\{re.escape(DIVIDER_FLOP)}\s", body, re.M):
        stop(f"{top} in {path} has no flop {DIVIDER_FLOP}")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    cells = {name for name in CELL_PATTERN.findall(body) if name not in keywords}
    return ports, cells


# cell models

def write_cell_models(platform, path):
    folder = os.path.join(platform, "verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        stop(f"the cell models in {folder} are incomplete")
    sources.append(need_file(os.path.join(folder, "empty.v"), "physical cell models"))
    # The kit has RVT models only. LVT and SLVT cells have the same functions, so the RVT
    # models are written again under their names.
    with open(path, "w") as output:
        for flavor in FLAVORS:
            for source in sources:
                with open(source) as stream:
                    text = stream.read()
                # Clock paths hold no delay in this simulation, so a flop's output gets 100 ps to keep
                # a flop behind a clock gate from taking the new value in the same edge.
                text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                              rf"\1parameter real output_delay = {FLOP_DELAY_NS};\n\1buf #(output_delay) (\2, \3);",
                              text, flags=re.M)
                output.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
                output.write("\n")
    with open(path) as stream:
        return set(MODEL_PATTERN.findall(stream.read()))


# testbench

def write_testbench(path, top, ports, options, result_file):
    slowest = max(CLOCK_PERIODS_NS.values())
    reset_ns = RESET_CYCLES * slowest
    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    for clock, period in CLOCK_PERIODS_NS.items():
        lines.append(f"  reg {clock} = 1'b0;")
        lines.append(f"  always #{period / 2:.4f} {clock} = !{clock};")
    for reset in RESETS:
        lines.append(f"  reg {reset} = 1'b0;")
    for name, size in AXI_INPUTS.items():
        if name not in ports or ports[name] != ("input", size):
            raise ValueError(f"the netlist has no input {name}[{size - 1}:0]")
        lines.append(f"  reg [{size - 1}:0] {name} = {size}'d0;")
    connections = []
    for name, (direction, size) in ports.items():
        if name in CLOCK_PERIODS_NS or name in RESETS or name in AXI_INPUTS:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({size}'d0)")
        else:
            lines.append(f"  wire [{size - 1}:0] {name};")
            connections.append(f".{name}({name})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    # The divider's flop launches clk_cfg on the core clock edge. With the common flop delay clk_cfg
    # would rise in the same time step as every core flop output changes, and each cfg flop would
    # take the old or the new value in event order. The layout meets core-to-cfg hold, so clk_cfg
    # gets the shorter delay and rises first.
    lines.append(f"  defparam dut.\\{DIVIDER_FLOP} .output_delay = {DIVIDER_DELAY_NS};")

    # samples of the control outputs on every falling clk_a edge after reset
    lines += ["  reg checking = 1'b0;", "  integer stream;"]
    for name in CONTROL_OUTPUTS:
        size = ports[name][1]
        lines += [f"  integer {name}_samples = 0, {name}_unknown = 0, {name}_changes = 0;",
                  f"  real {name}_first = -1.0;", f"  reg [{size - 1}:0] {name}_last;"]
    lines.append("  always @(negedge clk_a) if (checking) begin")
    for name in CONTROL_OUTPUTS:
        lines += [
            f"    if ({name}_samples > 0 && {name} !== {name}_last) {name}_changes = {name}_changes + 1;",
            f"    {name}_last = {name};",
            f"    {name}_samples = {name}_samples + 1;",
            f"    if ((^{name}) === 1'bx) begin",
            f"      {name}_unknown = {name}_unknown + 1;",
            f"      if ({name}_first < 0) {name}_first = $realtime;",
            "    end",
        ]
    lines.append("  end")

    # the accesses, each answered within AXI_WAIT_CYCLES clk_cfg cycles or counted as unanswered
    lines += ["  integer axi_answered = 0, axi_wait;", "  real axi_start;", "  reg [31:0] axi_data;",
              "  integer axi_unknown_data = 0;", "  real axi_release;", "  task axi_accesses;", "  begin"]
    # The host samples the block's outputs at the rising edge of cfg_clk_out, before that edge's
    # flop outputs change, and drives 100 ps later.
    def handshake(condition):
        return [
            "    axi_wait = 0;",
            "    @(posedge cfg_clk_out);",
            f"    while (!({condition}) && axi_wait < {AXI_WAIT_CYCLES}) begin",
            "      @(posedge cfg_clk_out); axi_wait = axi_wait + 1;",
            "    end",
        ]

    write_start = len(lines)
    lines += [
        "    @(negedge cfg_clk_out);",
        "    s_axi_awaddr = 16'h1000; s_axi_wdata = 32'h0000_0000; s_axi_wstrb = 4'hF;",
        "    s_axi_awvalid = 1'b1; s_axi_wvalid = 1'b1; s_axi_bready = 1'b1;",
    ]
    lines += handshake("s_axi_awready === 1'b1 && s_axi_wready === 1'b1")
    lines += ["    #0.1;", "    s_axi_awvalid = 1'b0; s_axi_wvalid = 1'b0;"]
    lines += handshake("s_axi_bvalid === 1'b1")
    lines += [
        "    if (s_axi_bvalid === 1'b1) axi_answered = axi_answered + 1;",
        "    #0.1;",
        "    s_axi_bready = 1'b0;",
    ]
    def read(name, address, label):
        return [
            f"    s_axi_araddr = 16'h{address:04X}; s_axi_arvalid = 1'b1; s_axi_rready = 1'b1;",
            *handshake("s_axi_arready === 1'b1"),
            "    #0.1;",
            "    s_axi_arvalid = 1'b0;",
            *handshake("s_axi_rvalid === 1'b1"),
            "    if (s_axi_rvalid === 1'b1) begin",
            "      axi_answered = axi_answered + 1;",
            "      axi_data = s_axi_rdata;",
            f'      if ((^axi_data) === 1\'bx && "{name}" != "TABLE") axi_unknown_data = axi_unknown_data + 1;',
            f'      $fdisplay(stream, "read {label} %h", axi_data);',
            "    end",
            "    #0.1;",
            "    s_axi_rready = 1'b0;",
        ]

    write_part = lines[write_start:]
    del lines[write_start:]
    for name, address in AXI_FIRST_READS:
        lines += read(name, address, name + "_first")
    lines += write_part
    lines += read("TABLE", 0x1000, "TABLE")
    lines.append(f"    #({SECOND_LINE_NS} - ($realtime - axi_release));")
    for name, address in AXI_FIRST_READS:
        lines += read(name, address, name + "_second")
    lines += ["  end", "  endtask"]

    held = set(options.hold_reset)
    lines += [
        "  initial begin",
        f'    stream = $fopen("{result_file}", "w");',
        f"    #{reset_ns:.3f};",
    ]
    lines += [f"    {reset} = 1'b1;" for reset in RESETS if reset not in held]
    lines.append("    axi_release = $realtime;")
    lines += [
        f"    #{options.settle_ns};",
        "    checking = 1'b1;",
        "    axi_start = $realtime;",
        "    axi_accesses;",
        f"    if ($realtime - axi_start < {options.run_ns}) #({options.run_ns} - ($realtime - axi_start));",
    ]
    for name in CONTROL_OUTPUTS:
        lines.append(f'    $fdisplay(stream, "{name} %0d %0d %0d %0.3f %b", {name}_samples, {name}_unknown, '
                     f"{name}_changes, {name}_first, {name});")
    lines.append(f'    $fdisplay(stream, "answered %0d of {2 + 2 * len(AXI_FIRST_READS)}, %0d unknown", axi_answered, '
                 "axi_unknown_data);")
    lines += [
        "    $fclose(stream);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return reset_ns


def read_results(path):
    if not os.path.isfile(path):
        stop(f"the simulation wrote no {path}")
    results = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "read":
                results["read " + fields[1]] = fields[2]
                continue
            answered = ANSWERED_PATTERN.fullmatch(line.strip())
            if answered:
                results["answered"] = tuple(int(group) for group in answered.groups())
                continue
            if len(fields) != 6 or fields[0] not in CONTROL_OUTPUTS:
                stop(f"cannot read '{line.strip()}' in {path}")
            name, samples, unknown, changes, first, final = fields
            results[name] = (int(samples), int(unknown), int(changes), float(first), final)
    missing = [name for name in CONTROL_OUTPUTS + ("answered",) if name not in results]
    if missing:
        stop(f"{path} holds no samples of {', '.join(missing)}")
    return results


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Simulate a netlist in four states through reset and hold "
                                                 "its control outputs free of X and Z.")
    parser.add_argument("--netlist", default=os.path.join(root, "build/flow/results/asap7/lsr/base/1_2_yosys.v"))
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--top", default="lsr")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms/asap7"))
    parser.add_argument("--macro-models", default=os.path.join(root, "tb/models"))
    parser.add_argument("--settle-ns", type=float, default=200.0, help="from reset release to the first sample")
    parser.add_argument("--run-ns", type=float, default=4000.0, help="sampled time")
    parser.add_argument("--hold-reset", action="append", default=[], choices=RESETS,
                        help="reset left asserted for the whole run")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        need_tool(tool)
    os.makedirs(options.out, exist_ok=True)
    out = os.path.abspath(options.out)
    netlist = need_file(options.netlist, "netlist")
    ports, cells = read_netlist(netlist, options.top)

    # models for every cell in the netlist
    models = os.path.join(out, "cells.v")
    known = write_cell_models(options.platform, models)
    macros = [need_file(os.path.join(options.macro_models, f"{name}.sv"), "macro model")
              for name in ("fakeram7_256x256", "fakeram7_128x64")]
    for path in macros:
        with open(path) as stream:
            known |= set(MODEL_PATTERN.findall(stream.read()))
    unmodelled = sorted(cells - known)
    if unmodelled:
        stop(f"no models for {len(unmodelled)} cells of {netlist}: {', '.join(unmodelled[:8])}")
    package = need_file(os.path.join(root, "tb/lsr_fault_pkg.sv"), "fault package")

    # compile and run
    bench = os.path.join(out, "four_state_tb.v")
    result_file = os.path.join(out, "control_outputs.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    reset_ns = write_testbench(bench, options.top, ports, options, result_file)
    binary = os.path.join(out, "four_state.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", package, *macros, models, netlist, bench],
        os.path.join(out, "iverilog.log"), options.timeout)
    run(["vvp", "-n", binary], os.path.join(out, "vvp.log"), options.timeout)

    # verdict
    results = read_results(result_file)
    held = f", {' and '.join(options.hold_reset)} held" if options.hold_reset else ""
    print(f"reset for {reset_ns:.1f} ns{held}, samples on falling clk_a from {reset_ns + options.settle_ns:.1f} "
          f"ns for {options.run_ns:.0f} ns")
    # a stopped clock would leave every output at its reset value and prove nothing
    if results["cfg_clk_out"][2] == 0 and results["cfg_clk_out"][1] == 0:
        stop("cfg_clk_out never toggled, so the core clock did not run")
    failures = 0
    for name in CONTROL_OUTPUTS:
        samples, unknown, changes, first, final = results[name]
        if samples == 0:
            stop(f"no samples of {name}")
        if unknown:
            failures += 1
            print(f"FAIL: {name} unknown in {unknown} of {samples} samples, first at {first:.3f} ns, "
                  f"{final} at the end")
        else:
            print(f"{name}: {samples} samples, {changes} changes, none unknown, {final} at the end")
    answered, accesses, unknown_data = results["answered"]
    labels = [name + "_first" for name, _ in AXI_FIRST_READS] + ["TABLE"] + [name + "_second" for name, _ in AXI_FIRST_READS]
    reads = ", ".join(f"{label} {results.get('read ' + label, 'unanswered')}" for label in labels)
    print(f"host accesses after reset: {answered} of {accesses} answered; read {reads}")
    if answered != accesses:
        failures += 1
        print(f"FAIL: {accesses - answered} of {accesses} host accesses got no response")
    if unknown_data:
        failures += 1
        print(f"FAIL: {unknown_data} register reads returned unknown bits")
    if failures:
        print(f"four_state_sim: {failures} findings after reset in {netlist}")
        sys.exit(1)
    print(f"four_state_sim: every control output known after reset and every host access answered in {netlist}")


# python exits 1 on an uncaught error, which would read as a finding
try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"four_state_sim: stopped by {type(error).__name__}: {error}")
    sys.exit(2)
