#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import ParseError, read_netlist
from report import Report
from vcd import Sampler, VcdError, number

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "LOG", "VCD"), required=True)
parser.add_argument("--scope", default="checks_bench.bench.dut")
parser.add_argument("--settle", type=int, default=2)
parser.add_argument("--report", default="build/checks/sram_idle.rpt")
arguments = parser.parse_args()

report = Report(arguments.report, arguments.netlist)
report.need(arguments.netlist, *[path for run in arguments.run for path in run[1:]])
try:
    netlist = read_netlist(arguments.netlist)
except ParseError as error:
    report.fail("netlist", str(error))
    sys.exit(report.finish())

# MACRO ENABLES
# Single-port macros are enabled by ce_in, with we_in for writes, and the register files by wen_in and ren_in.
enables = {}
for instance in netlist.instances.values():
    if instance.master not in arguments.macros:
        continue
    for pin in ("ce_in", "we_in", "wen_in", "ren_in"):
        if pin in instance.pins and not instance.pins[pin][0].startswith("1'b"):
            enables[f"{instance.name}/{pin}"] = instance.pins[pin][0]
if not enables:
    report.fail("macros", "no macro enable pins in the netlist")
    sys.exit(report.finish())

PORTS = ["rst_n", "test_mode", "fab_link_up", "fab_link_ack",
         "axi_awvalid", "axi_awready", "axi_wvalid", "axi_wready", "axi_wlast", "axi_bvalid", "axi_bready",
         "fab_req_valid", "fab_req_opcode", "fab_rsp_out_valid", "fab_rsp_out_opcode",
         "fab_dat_out_valid", "fab_dat_out_snp", "fab_snp_valid", "fab_rsp_in_valid", "fab_rsp_in_opcode",
         "fab_dat_in_valid", "fab_req_credit", "fab_rsp_out_credit", "fab_dat_out_credit", "fab_snp_credit",
         "fab_rsp_in_credit", "fab_dat_in_credit", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
         "apb_pwdata", "apb_pready"]
WRITEBACK = 4
COMP_ACK = 0
GRANT_OWN = 1
DATA_RESPONSES = {3, 4, 5, 6}
CTRL = 0x004
EVENTS = ["axi_awvalid", "axi_wvalid", "axi_bvalid", "fab_req_valid", "fab_rsp_out_valid", "fab_dat_out_valid",
          "fab_snp_valid", "fab_rsp_in_valid", "fab_dat_in_valid", "fab_req_credit", "fab_rsp_out_credit",
          "fab_dat_out_credit", "fab_snp_credit", "fab_rsp_in_credit", "fab_dat_in_credit"]


# IDLE CYCLES
# A cycle is idle when all of these hold at its rising edge of clk:
#  - The main domain is out of reset, test_mode is low, and fab_link_up and fab_link_ack are both high.
#  - No AXI burst is open. Every AW handshake and every W handshake with wlast has had its B, and neither valid is
#    offered.
#  - No fabric transaction is open. Every request has its completion (one response-in message, or the two beats
#    of a fill), every GNT_OWN and fill has its COMP_ACK, every WRITEBACK its two data-out beats, every snoop its
#    response, and every response with data its two snoop data beats.
#  - No AXI or fabric valid and no credit pulse has been seen at this edge or the settle count of edges before it.
#  - No APB write of CTRL with DRAIN or MBIST_START has been offered so far in the run, since the drain and MBIST
#    walk the arrays without port traffic. The write counts from its setup phase, because the main domain takes
#    it before PREADY returns across the crossing.
# The settle count covers the pipeline between the last port event and the last array access it causes.
def idle_cycles(log_path, vcd_path, name):
    text = Path(log_path).read_text()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if not verdicts:
        report.fail(f"run_{name}", f"no bench verdict in {log_path}")
    elif "FAIL" in verdicts:
        report.note(f"the {name} run failed in the bench, see {log_path}")
    window = dict(re.findall(r"^FIGURE window_(start|end)_ns (\d+)", text, re.M))
    names = [f"{arguments.scope}.{port}" for port in PORTS] + [f"{arguments.scope}.{net}" for net in enables.values()]
    sampler = Sampler(vcd_path, f"{arguments.scope}.clk", names)
    count = {"aw": 0, "wlast": 0, "b": 0, "request_beats": 0, "completion_beats": 0, "grant_beats": 0,
             "acks": 0, "writeback_beats": 0, "wb_beats_sent": 0, "snoops": 0, "responses": 0,
             "snoop_beats": 0, "snoop_beats_sent": 0}
    quiet = 0
    controlled = False
    idle = 0
    in_window = [0, 0]
    faults = []
    for time_ps, values in sampler:
        port = {port: number(values[f"{arguments.scope}.{port}"]) for port in PORTS}
        if any(port[event] != 0 for event in EVENTS):
            quiet = 0
        else:
            quiet += 1
        if port["apb_psel"] and port["apb_pwrite"] and port["apb_paddr"] == CTRL \
                and (port["apb_pwdata"] is None or port["apb_pwdata"] & 3):
            controlled = True

        open_work = (count["aw"] > count["b"] or count["wlast"] > count["b"]
                     or count["request_beats"] > count["completion_beats"]
                     or count["grant_beats"] > 2 * count["acks"]
                     or count["writeback_beats"] > count["wb_beats_sent"]
                     or count["snoops"] > count["responses"]
                     or count["snoop_beats"] > count["snoop_beats_sent"])
        linked = port["rst_n"] == 1 and port["test_mode"] == 0 and port["fab_link_up"] == 1 \
            and port["fab_link_ack"] == 1
        is_idle = linked and not open_work and not controlled and quiet > arguments.settle
        if len(window) == 2 and int(window["start"]) * 1000 <= time_ps <= int(window["end"]) * 1000:
            in_window[0] += is_idle
            in_window[1] += 1
        if is_idle:
            idle += 1
            high = [f"{pin}={values[f'{arguments.scope}.{net}']}" for pin, net in enables.items()
                    if values[f"{arguments.scope}.{net}"] != "0"]
            if high:
                faults.append(f"{time_ps / 1000:.1f} ns: {', '.join(high)}")

        # handshakes at this edge, for the next one
        count["aw"] += bool(port["axi_awvalid"] and port["axi_awready"])
        count["wlast"] += bool(port["axi_wvalid"] and port["axi_wready"] and port["axi_wlast"])
        count["b"] += bool(port["axi_bvalid"] and port["axi_bready"])
        if port["fab_req_valid"]:
            count["request_beats"] += 2
            count["writeback_beats"] += 2 * (port["fab_req_opcode"] == WRITEBACK)
        if port["fab_rsp_in_valid"]:
            count["completion_beats"] += 2
            count["grant_beats"] += 2 * (port["fab_rsp_in_opcode"] == GRANT_OWN)
        if port["fab_dat_in_valid"]:
            count["completion_beats"] += 1
            count["grant_beats"] += 1
        if port["fab_rsp_out_valid"]:
            if port["fab_rsp_out_opcode"] == COMP_ACK:
                count["acks"] += 1
            else:
                count["responses"] += 1
                count["snoop_beats"] += 2 * (port["fab_rsp_out_opcode"] in DATA_RESPONSES)
        if port["fab_dat_out_valid"]:
            count["snoop_beats_sent" if port["fab_dat_out_snp"] else "wb_beats_sent"] += 1
        count["snoops"] += bool(port["fab_snp_valid"])
    if in_window[1]:
        report.detail(f"{name}: {in_window[0]} of the {in_window[1]} cycles of the bench's window are idle")
    return idle, faults


for name, log_path, vcd_path in arguments.run:
    try:
        idle, faults = idle_cycles(log_path, vcd_path, name)
    except (VcdError, OSError, KeyError) as error:
        report.fail(f"activity_{name}", str(error))
        continue
    if idle == 0:
        report.fail(f"idle_cycles_{name}", "the run has no idle cycle to judge")
    else:
        report.detail(f"{name}: {idle} idle cycles")
    report.figure(f"sram_enables_idle_{name}", len(faults), 0, not faults, " cycles")
    for fault in faults[:20]:
        report.detail(fault)
report.detail(f"{len(enables)} enable pins: {', '.join(sorted(enables))}")
sys.exit(report.finish())
