#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

# BENCH RUNS
# Runs marked held are judged against the bars. The other two are measured
# only, because a core reset or a marker error cuts a frame and leaves reads
# and writes that no output uses.
RUNS = {
    "workload": ("+test=workload", True),
    "paced": ("+test=paced", True),
    "back_to_back": ("+test=back_to_back", True),
    "stalls_1": ("+test=stalls +seed=1", True),
    "stalls_2": ("+test=stalls +seed=2", True),
    "sizes": ("+test=sizes", True),
    "extremes": ("+test=extremes", True),
    "registers": ("+test=registers", True),
    "reset_axil": ("+test=reset_axil", True),
    "test_mode": ("+test=test_mode", True),
    "markers": ("+test=markers", False),
    "reset_core": ("+test=reset_core", False),
}

# SAMPLED SIGNALS
# Each is read just before every rising edge of its clock, by hierarchical
# name from the top of the design.
FRAME_CONTROL_FLOPS = (
    "u_frame_ctrl.state, u_frame_ctrl.pair, u_frame_ctrl.row, u_frame_ctrl.flush_second, "
    "u_frame_ctrl.completed, u_frame_ctrl.line_end_pending, u_frame_ctrl.r0_back_row_odd, "
    "u_frame_ctrl.r0_front_row_odd, u_frame_ctrl.r0_back_pair_odd, u_frame_ctrl.front_valid_stage, "
    "u_frame_ctrl.virtual_stage, u_frame_ctrl.first_stage, u_frame_ctrl.line_end_stage, "
    "u_frame_ctrl.pair_odd_stage, u_frame_ctrl.row_ge4_stage, u_frame_ctrl.back_valid_stage, "
    "u_frame_ctrl.sof_stage, u_frame_ctrl.eol_stage, "
    + ", ".join(f"u_frame_ctrl.row_stage[{stage}]" for stage in range(8)) + ", "
    + ", ".join(f"u_frame_ctrl.word_stage[{stage}]" for stage in range(6))
)

CORE_FIELDS = {
    "srst_n": "u_frame_ctrl.srst_n",
    "scan_en": "u_frame_ctrl.scan_en",
    "advance": "u_frame_ctrl.advance",
    "front_valid": "u_frame_ctrl.front_valid_stage",
    "virtual": "u_frame_ctrl.virtual_stage",
    "back_valid": "u_frame_ctrl.back_valid_stage",
    "line_end_pending": "u_frame_ctrl.line_end_pending",
    "push": "u_frame_ctrl.push",
    "take": "u_frame_ctrl.take",
    "frame_start": "u_frame_ctrl.frame_start",
    "back_row_odd": "u_frame_ctrl.r0_back_row_odd",
    "r7_first": "u_frame_ctrl.r7_first",
    "r7_line_end": "u_frame_ctrl.r7_line_end",
    "r7_row": "u_frame_ctrl.r7_row",
    "r7_row_ge4": "u_frame_ctrl.r7_row_ge4",
    "table_write": "u_noise_table.table_write",
    "table_write_address": "u_noise_table.table_write_address",
    "frame_control_flops": "{" + FRAME_CONTROL_FLOPS + "}",
    "line_read_pending": "u_line_window.read_pending",
    "level_read_pending": "u_level_memory.read_pending",
}

# Stream slices are judged on their own ports.
SLICES = ("u_pix_slice", "u_state_slice", "u_out_slice")
SLICE_PORTS = ("in_valid", "in_ready", "out_valid", "out_ready")
for slice_name in SLICES:
    for port in SLICE_PORTS:
        CORE_FIELDS[f"{slice_name}.{port}"] = f"{slice_name}.{port}"

# The register bank is judged on its bus ports.
BUS_FIELDS = {
    "srst_n": "u_regbank.srst_n",
    "awvalid": "u_regbank.axil_awvalid",
    "awready": "u_regbank.axil_awready",
    "wvalid": "u_regbank.axil_wvalid",
    "wready": "u_regbank.axil_wready",
    "awaddr": "u_regbank.axil_awaddr",
    "wstrb": "u_regbank.axil_wstrb",
    "bresp": "u_regbank.axil_bresp",
    "arvalid": "u_regbank.axil_arvalid",
    "arready": "u_regbank.axil_arready",
}

# SRAMS
# Every macro of the elaborated design must be listed here with the clock
# gate that captures its read data.
LINE_WINDOW_SRAMS = [f"u_line_window.g_bank[{bank}].u_{part}" for bank in (0, 1) for part in "xyz"]
LEVEL_SRAM = "u_level_memory.u_sram"
SRAMS = LINE_WINDOW_SRAMS + [LEVEL_SRAM]


# NEEDED RULES
# A rule takes the analysed run, the gate's path and the index of a clock
# edge after reset, and says whether a pulse there was needed.
class Rule:
    def __init__(self, text, test):
        self.text = text
        self.test = test

    def __call__(self, run, path, edge):
        return self.test(run, path, edge)


def front_real(stage):
    return Rule(f"front_valid_stage[{stage}] & ~virtual_stage[{stage}]",
                lambda run, path, edge: run.front_real(edge, stage))


def back_valid(stage):
    return Rule(f"back_valid_stage[{stage}]", lambda run, path, edge: run.back_valid(edge, stage))


def any_of(*rules):
    return Rule(" | ".join(rule.text for rule in rules),
                lambda run, path, edge: any(rule(run, path, edge) for rule in rules))


def core_field(name, text):
    return Rule(text, lambda run, path, edge: run.core[name][edge] != 0)


def traced(text):
    return Rule(text, lambda run, path, edge: edge in run.needed_pulses.get(path, ()))


def flops_change(field, text):
    return Rule(f"reset, or {text} changes",
                lambda run, path, edge: run.core["srst_n"][edge] == 0 or run.changes(field, edge))


in_reset = Rule("reset", lambda run, path, edge: run.core["srst_n"][edge] == 0)

table_entry_write = Rule(
    "the first core edge of a table write to this entry",
    lambda run, path, edge: run.table_request(path, edge) and not run.table_request(path, edge - 1))


# Slices and the register bank are judged on their ports, so a gate wired to
# the wrong load shows up even where its enable looks plausible.
def slice_new_beat(run, path, edge):
    port = run.slice_ports(path)
    if edge + 1 >= run.core_edges:
        return False
    return port["out_valid"][edge + 1] == 1 and (port["out_valid"][edge] == 0 or port["out_ready"][edge] == 1)


def slice_held_push(run, path, edge):
    port = run.slice_ports(path)
    return port["in_valid"][edge] == 1 and port["in_ready"][edge] == 1 and \
        port["out_valid"][edge] == 1 and port["out_ready"][edge] == 0


slice_output_load = Rule("a new beat on the output after the edge: out_valid next, and ~out_valid | out_ready now",
                         slice_new_beat)
slice_skid_load = Rule("a beat pushed while the output is held: in_valid & in_ready & out_valid & ~out_ready",
                       slice_held_push)


def bus_write(name, first, last):
    where = f"0x{first:03X}" if first == last else f"0x{first:03X} to 0x{last:03X}"
    return Rule(f"reset, or a write to {name} ({where}) with WSTRB 0xF answered OKAY",
                lambda run, path, edge: run.bus["srst_n"][edge] == 0 or run.write_accepted(edge, first, last))


bus_read = Rule("reset, or a read address handshake (arvalid & arready)",
                lambda run, path, edge: run.bus["srst_n"][edge] == 0 or
                (run.bus["arvalid"][edge] == 1 and run.bus["arready"][edge] == 1))


def front_level_needed(stage):
    return Rule(f"front_valid_stage[{stage}] & ~virtual_stage[{stage}], and the level it loads enters the "
                "column sum of a pushed output beat",
                lambda run, path, edge: run.core["advance"][edge] == 1 and
                run.slot_base[edge] - stage in run.needed_front_levels)


# RESIDUE RULES
# A needless pulse that the row's residue rule accepts does not fail.
def table_entry_repeat(run, path, edge):
    return run.table_request(path, edge) and run.table_request(path, edge - 1) and \
        not run.table_request(path, edge - 2)


def pipeline_empty(run, path, edge):
    core = run.core
    return core["front_valid"][edge] == 0 and core["back_valid"][edge] == 0 and core["line_end_pending"][edge] == 0


def holds_zero(field):
    def test(run, path, edge):
        after = min(edge + 1, run.core_edges - 1)
        return run.core[field][edge] == 0 and run.core[field][after] == 0
    return test


class Gate:
    def __init__(self, pattern, unit, stage, needed, residue=None, reason="", clock="core"):
        self.pattern = re.compile(pattern + r"$")
        self.name = re.sub(r"\(\?P<(\w+)>[^)]*\)", r"<\1>", pattern).replace("\\", "")
        self.unit = unit
        self.stage = stage
        self.needed = needed
        self.residue = residue
        self.reason = reason
        self.clock = clock


LANE = r"g_lane\[(?P<lane>\d+)\]\.u_lane\."
LINE_BANK = r"u_line_window\.g_bank\[(?P<bank>\d)\]\.u_(?P<part>[xyz])\."

# Staging registers by clock gate, g_group[0] first. The table write pair
# takes every entry address, and an OKAY answer bounds it by the table size.
BUS_REGISTERS = [
    ("CTRL", 0x000, 0x000),
    ("WIDTH", 0x010, 0x010),
    ("HEIGHT", 0x014, 0x014),
    ("GAIN", 0x018, 0x018),
    ("GHOST_THRESHOLD", 0x01C, 0x01C),
    *[(f"BLACK_LEVEL{channel}", 0x020 + 4 * channel, 0x020 + 4 * channel) for channel in range(4)],
    *[(f"THRESHOLD{index}", 0x030 + 4 * index, 0x030 + 4 * index) for index in range(3)],
    ("NOISE_TABLE", 0x100, 0x1FC),
]

# GATE TABLE
# Every clock gate of the design matches exactly one row, by its path below
# the top. A row that matches no gate fails too, so the table follows the RTL.
GATES = [
    # LANES, FRONT HALF
    Gate(LANE + r"u_front_eval\.u_r1_gate", "lane {lane} front", "R1", front_real(0)),
    Gate(LANE + r"u_front_eval\.u_r2_gate", "lane {lane} front", "R2", front_real(1)),
    Gate(LANE + r"u_innovation\.u_r3_gate", "lane {lane} front", "R3", front_real(2)),
    Gate(LANE + r"u_innovation\.u_r4_gate", "lane {lane} front", "R4", front_real(3)),
    Gate(LANE + r"u_innovation\.u_r5_gate", "lane {lane} front", "R5", front_real(4)),

    # LANES, BACK HALF
    Gate(LANE + r"u_back_eval\.u_r1_gate", "lane {lane} back", "R1", back_valid(0)),
    Gate(LANE + r"u_back_eval\.u_r2_gate", "lane {lane} back", "R2", back_valid(1)),
    Gate(LANE + r"u_r3_gate", "lane {lane} back", "R3", back_valid(2)),
    Gate(LANE + r"g_divider\[0\]\.u_stage\.u_gate", "lane {lane} back", "R4", back_valid(3)),
    Gate(LANE + r"g_divider\[1\]\.u_stage\.u_gate", "lane {lane} back", "R5", back_valid(4)),
    Gate(LANE + r"g_divider\[2\]\.u_stage\.u_gate", "lane {lane} back", "R6", back_valid(5)),
    Gate(LANE + r"g_divider\[3\]\.u_stage\.u_gate", "lane {lane} back", "R7", back_valid(6)),
    Gate(LANE + r"g_divider\[4\]\.u_stage\.u_gate", "lane {lane} back", "R8", back_valid(7)),
    Gate(LANE + r"g_divider\[5\]\.u_stage\.u_gate", "lane {lane} back", "R9", back_valid(8)),
    Gate(LANE + r"u_gain_update\.u_r10_gate", "lane {lane} back", "R10", back_valid(9)),
    Gate(LANE + r"u_gain_update\.u_r11_gate", "lane {lane} back", "R11", back_valid(10)),

    # NOISE TABLE
    Gate(r"u_noise_table\.g_read\[0\]\.u_gate", "noise table", "front R2", front_real(1)),
    Gate(r"u_noise_table\.g_read\[1\]\.u_gate", "noise table", "back R2", back_valid(1)),
    Gate(r"u_noise_table\.g_entry\[(?P<entry>\d+)\]\.g_stored\.u_gate", "noise table", "entry", table_entry_write,
         table_entry_repeat,
         "The write request comes from the clk_axil domain and stays high for one bus cycle, which spans "
         "two core edges, so each write loads the same data twice. One such pulse per write is accepted."),

    # LEVEL MEMORY
    Gate(r"u_level_memory\.g_level_gate\[5\]\.u_gate", "level memory", "front R6", front_level_needed(5)),
    Gate(r"u_level_memory\.g_level_gate\[6\]\.u_gate", "level memory", "front R7", front_level_needed(6)),
    Gate(r"u_level_memory\.g_ghost_gate\[7\]\.u_gate", "level memory", "back R8", back_valid(7)),
    Gate(r"u_level_memory\.g_ghost_gate\[8\]\.u_gate", "level memory", "back R9", back_valid(8)),
    Gate(r"u_level_memory\.g_ghost_gate\[9\]\.u_gate", "level memory", "back R10", back_valid(9)),
    Gate(r"u_level_memory\.g_ghost_gate\[10\]\.u_gate", "level memory", "back R11", back_valid(10)),
    Gate(r"u_level_memory\.u_hold_gate", "level memory", "hold R5",
         traced("the levels it loads go into a level SRAM write that a needed read returns")),
    Gate(r"u_level_memory\.u_window_gate", "level memory", "window R7",
         traced("a column sum it loads reaches the ghost flag of a pushed output beat")),
    Gate(r"u_level_memory\.u_control_gate", "level memory", "control",
         flops_change("level_read_pending", "read_pending"),
         holds_zero("level_read_pending"),
         "The gate clocks the single read_pending flop and opens on every advancing edge. A gate of its own "
         "would cost about as much clock power as it saves, so pulses that leave it at zero are accepted."),
    Gate(r"u_level_memory\.u_sram\.u_capture_gate", "level memory", "capture",
         traced("the first capture of the word of a needed read")),

    # LINE WINDOW
    Gate(r"u_line_window\.u_arriving_gate", "line window", "arriving R0",
         core_field("take", "a pair taken from both inputs (take)")),
    Gate(r"u_line_window\.u_control_gate", "line window", "control",
         flops_change("line_read_pending", "read_pending"),
         holds_zero("line_read_pending"),
         "The gate clocks the two read_pending flops and opens on every advancing edge. A gate of its own "
         "would cost about as much clock power as it saves, so pulses that leave them at zero are accepted."),
    Gate(LINE_BANK + r"u_capture_gate", "line window", "capture",
         traced("the first capture of the word of a needed read")),

    # FRAME CONTROL AND SHADOWS
    Gate(r"u_frame_ctrl\.u_control_gate", "frame control", "control",
         flops_change("frame_control_flops", "a flop of the frame state or of the slot pipeline"),
         pipeline_empty,
         "The frame state is clocked on every advancing edge so that it can take a start of frame, drop a "
         "beat or leave DRAIN. With no slot in the pipeline and no such event a pulse changes nothing. Such "
         "pulses are accepted only while the pipeline is empty."),
    Gate(r"u_shadows\.u_load_gate", "shadows", "load", any_of(core_field("frame_start", "frame_start"), in_reset)),

    # STREAM SLICES
    # State out resets on a clock edge, so its output register also loads in reset.
    Gate(r"u_(?P<slice>pix|state)_slice\.u_out_gate", "{slice} slice", "output", slice_output_load),
    Gate(r"u_(?P<slice>out)_slice\.u_out_gate", "{slice} slice", "output", any_of(slice_output_load, in_reset)),
    Gate(r"u_(?P<slice>pix|state|out)_slice\.u_skid_gate", "{slice} slice", "skid", slice_skid_load),

    # REGISTER BANK
    *[Gate(rf"u_regbank\.g_group\[{group}\]\.u_gate", "register bank", name, bus_write(name, first, last),
           clock="bus")
      for group, (name, first, last) in enumerate(BUS_REGISTERS)],
    Gate(r"u_regbank\.u_read_gate", "register bank", "read data", bus_read, clock="bus"),
]


class AuditError(Exception):
    pass


# MONITOR
def monitor_text(macros):
    core = ", ".join(CORE_FIELDS.values())
    bus = ", ".join(BUS_FIELDS.values())
    core_format = " ".join(["%h"] * len(CORE_FIELDS))
    bus_format = " ".join(["%h"] * len(BUS_FIELDS))
    binds = "\n".join(
        f"bind {macro} gating_audit_sram_probe u_gating_audit (.clk(A_CLK), .enable(A_MEN), "
        f".write(A_WEN), .read(A_REN), .address(A_ADDR), .mask(A_BM));"
        for macro in macros)
    return f"""// Generated by scripts/gating_audit.py from its tables; do not edit.
`timescale 1ps/1ps

package gating_audit_pkg;
  int trace_fd = 0;
  int probe_count = 0;

  function automatic int open_trace();
    string path;
    if (trace_fd == 0) begin
      if (!$value$plusargs("gating_trace=%s", path)) begin
        path = "gating_trace.txt";
      end
      trace_fd = $fopen(path, "w");
    end
    return trace_fd;
  endfunction

  function automatic int next_id();
    probe_count++;
    return probe_count;
  endfunction
endpackage

module gating_audit_gate_probe (
  input logic clk,
  input logic gated_clk
);
  int fd;
  int id;
  int edges = 0;
  int pulses = 0;

  initial begin
    fd = gating_audit_pkg::open_trace();
    id = gating_audit_pkg::next_id();
    $fwrite(fd, "D %0d %m\\n", id);
  end

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      edges++;
    end
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      pulses++;
      $fwrite(fd, "P %0d %0t\\n", id, $time);
    end else begin
      $fwrite(fd, "X %0d %0t\\n", id, $time);
    end
  end

  final begin
    $fwrite(fd, "N %0d %0d %0d\\n", id, edges, pulses);
  end
endmodule

module gating_audit_sram_probe (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [8:0]  address,
  input logic [63:0] mask
);
  int fd;
  int id;

  initial begin
    fd = gating_audit_pkg::open_trace();
    id = gating_audit_pkg::next_id();
    $fwrite(fd, "M %0d %m\\n", id);
  end

  always @(posedge clk) begin
    if (clk === 1'b1 && enable !== 1'b0) begin
      $fwrite(fd, "A %0d %0t %b %b %b %h %h\\n", id, $time, enable, write, read, address, mask);
    end
  end
endmodule

module gating_audit_top_probe (
  input logic clk_core,
  input logic clk_axil
);
  int fd;

  initial begin
    fd = gating_audit_pkg::open_trace();
    $fwrite(fd, "T %m\\n");
  end

  always @(posedge clk_core) begin
    if (clk_core === 1'b1) begin
      $fwrite(fd, "C %0t {core_format}\\n", $time, {core});
    end
  end

  always @(posedge clk_axil) begin
    if (clk_axil === 1'b1) begin
      $fwrite(fd, "B %0t {bus_format}\\n", $time, {bus});
    end
  end

  final begin
    $fwrite(fd, "E\\n");
  end
endmodule

bind parrotlet_hdr gating_audit_top_probe u_gating_audit (.clk_core(clk_core), .clk_axil(clk_axil));
bind hdr_clock_gate gating_audit_gate_probe u_gating_audit (.clk(clk), .gated_clk(gated_clk));
{binds}
"""


# SIMULATION
def simulate(args, name, plusargs, files, run_dir):
    trace = os.path.join(run_dir, "trace.txt")
    log = os.path.join(run_dir, "sim.log")
    for path in (trace, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["sh", "tools/rtl_sim.sh", log, "parrotlet_hdr_tb", files, "1",
               *plusargs.split(), f"+period_ns={args.period_ns}", f"+gating_trace={trace}"]
    start = time.monotonic()
    try:
        status = subprocess.run(command, timeout=args.time_limit).returncode
    except subprocess.TimeoutExpired:
        raise AuditError(f"run {name}: cut off after {args.time_limit} s")
    seconds = time.monotonic() - start
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    if status != 0 or "BENCH PASS" not in text:
        raise AuditError(f"run {name}: the bench did not pass (exit code {status}), see {log}")
    return trace, seconds


# TRACE
def parse_value(text):
    if re.fullmatch(r"[0-9a-f]+", text):
        return int(text, 16)
    if re.fullmatch(r"[0-9a-fxzXZ]+", text):
        return None
    raise ValueError(text)


class Run:
    def __init__(self, name, trace_path):
        self.name = name
        self.gates = {}
        self.srams = {}
        self.core_times = []
        self.bus_times = []
        self.core_rows = []
        self.bus_rows = []
        self.pulses = {}
        self.unknown_pulses = {}
        self.accesses = {}
        self.totals = {}
        self.top = None
        self.ended = False
        self.read(trace_path)
        self.index()

    def read(self, path):
        if not os.path.exists(path):
            raise AuditError(f"run {self.name}: no trace written")
        core_width = len(CORE_FIELDS)
        bus_width = len(BUS_FIELDS)
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            try:
                kind = fields[0]
                if kind == "C" and len(fields) == 2 + core_width:
                    self.core_times.append(int(fields[1]))
                    self.core_rows.append([parse_value(value) for value in fields[2:]])
                elif kind == "B" and len(fields) == 2 + bus_width:
                    self.bus_times.append(int(fields[1]))
                    self.bus_rows.append([parse_value(value) for value in fields[2:]])
                elif kind == "P" and len(fields) == 3:
                    self.pulses.setdefault(int(fields[1]), []).append(int(fields[2]))
                elif kind == "X" and len(fields) == 3:
                    self.unknown_pulses.setdefault(int(fields[1]), []).append(int(fields[2]))
                elif kind == "A" and len(fields) == 8:
                    access = (int(fields[2]), fields[3], fields[4], fields[5], parse_value(fields[6]),
                              parse_value(fields[7]))
                    self.accesses.setdefault(int(fields[1]), []).append(access)
                elif kind == "D" and len(fields) == 3:
                    self.add_instance(self.gates, int(fields[1]), fields[2], "u_gating_audit")
                elif kind == "M" and len(fields) == 3:
                    self.add_instance(self.srams, int(fields[1]), fields[2], "u_macro.u_gating_audit")
                elif kind == "N" and len(fields) == 4:
                    self.totals[int(fields[1])] = (int(fields[2]), int(fields[3]))
                elif kind == "T" and len(fields) == 2:
                    self.top = fields[1][:-len(".u_gating_audit")]
                elif kind == "E" and len(fields) == 1:
                    self.ended = True
                else:
                    raise ValueError(line)
            except (ValueError, IndexError):
                raise AuditError(f"run {self.name}: unparsed line {number} of {path}: {line.strip()}")
        if not self.ended or self.top is None:
            raise AuditError(f"run {self.name}: the trace in {path} is incomplete")
        if not self.core_rows:
            raise AuditError(f"run {self.name}: no core clock edge in {path}")

    def add_instance(self, table, ident, scope, suffix):
        if ident in self.gates or ident in self.srams or not scope.endswith("." + suffix):
            raise ValueError(scope)
        table[ident] = scope[:-len(suffix) - 1]

    def relative(self, scope):
        prefix = self.top + "."
        if not scope.startswith(prefix):
            raise AuditError(f"run {self.name}: {scope} lies outside {self.top}")
        return scope[len(prefix):]

    def index(self):
        self.gates = {ident: self.relative(scope) for ident, scope in self.gates.items()}
        self.srams = {ident: self.relative(scope) for ident, scope in self.srams.items()}
        for ident in self.gates:
            if ident not in self.totals:
                raise AuditError(f"run {self.name}: no final count of {self.gates[ident]}")
            if self.totals[ident][1] != len(self.pulses.get(ident, [])):
                raise AuditError(f"run {self.name}: pulse lines of {self.gates[ident]} disagree with its count")

        self.core_start = first_known(self.core_rows, list(CORE_FIELDS).index("srst_n"))
        self.bus_start = first_known(self.bus_rows, list(BUS_FIELDS).index("srst_n"))
        if self.core_start is None:
            raise AuditError(f"run {self.name}: no core edge with the reset seen and every signal known")
        self.core = columns(self.name, CORE_FIELDS, self.core_rows[self.core_start:])
        self.bus = columns(self.name, BUS_FIELDS, self.bus_rows[self.bus_start:] if self.bus_start is not None else [])
        self.core_edges = len(self.core_rows) - self.core_start
        self.bus_edges = len(self.bus_rows) - self.bus_start if self.bus_start is not None else 0
        self.core_index = {t: i - self.core_start for i, t in enumerate(self.core_times)}
        self.bus_index = {t: i - self.bus_start for i, t in enumerate(self.bus_times)} \
            if self.bus_start is not None else {}

        if any(value != 0 for value in self.core["scan_en"]):
            raise AuditError(f"run {self.name}: scan_en is high in a functional run")

        # Precount of advancing edges, which numbers the slots.
        self.slot_base = []
        count = 0
        for advance in self.core["advance"]:
            self.slot_base.append(count)
            count += advance

    def pulse_edges(self, ident, clock):
        times = self.pulses.get(ident, [])
        index = self.core_index if clock == "core" else self.bus_index
        start_time = (self.core_times[self.core_start] if clock == "core" else
                      self.bus_times[self.bus_start] if self.bus_start is not None else None)
        edges = []
        for t in times:
            if start_time is None or t < start_time:
                continue
            if t not in index:
                raise AuditError(f"run {self.name}: {self.gates[ident]} pulses off its clock at {t} ps")
            edges.append(index[t])
        for t in self.unknown_pulses.get(ident, []):
            if start_time is not None and t >= start_time:
                raise AuditError(f"run {self.name}: {self.gates[ident]} pulses unknown at {t} ps")
        return edges

    # STAGE VALIDS
    def front_real(self, edge, stage):
        return bool((self.core["front_valid"][edge] >> stage) & 1 and not (self.core["virtual"][edge] >> stage) & 1)

    def back_valid(self, edge, stage):
        return bool((self.core["back_valid"][edge] >> stage) & 1)

    def edge_time(self, edge, clock):
        if clock == "core":
            return self.core_times[self.core_start + edge]
        return self.bus_times[self.bus_start + edge]

    def changes(self, field, edge):
        values = self.core[field]
        return edge + 1 >= len(values) or values[edge + 1] != values[edge]

    def slice_ports(self, path):
        name = path.split(".")[0]
        return {port: self.core[f"{name}.{port}"] for port in SLICE_PORTS}

    # The answer to a write comes on the next bus edge, so a write in the
    # last sampled edge counts as refused.
    def write_accepted(self, edge, first, last):
        bus = self.bus
        taken = bus["awvalid"][edge] and bus["awready"][edge] and bus["wvalid"][edge] and bus["wready"][edge]
        address = bus["awaddr"][edge]
        if not taken or address < first or address > last or address % 4 or bus["wstrb"][edge] != 0xF:
            return False
        return edge + 1 < self.bus_edges and bus["bresp"][edge + 1] == 0

    def table_request(self, path, edge):
        if edge < 0:
            return False
        entry = int(re.search(r"g_entry\[(\d+)\]", path).group(1))
        return self.core["table_write"][edge] == 1 and self.core["table_write_address"][edge] == entry


# The window opens at the first edge, once reset has been sampled asserted,
# at which every sampled signal is known.
def first_known(rows, position):
    reset_seen = False
    for index, row in enumerate(rows):
        reset_seen = reset_seen or row[position] == 0
        if reset_seen and all(value is not None for value in row):
            return index
    return None


def columns(name, fields, rows):
    table = {field: [] for field in fields}
    for edge, row in enumerate(rows):
        for field, value in zip(fields, row):
            if value is None:
                raise AuditError(f"run {name}: {field} is unknown at edge {edge} after reset")
            table[field].append(value)
    return table


# DATA FLOW THROUGH THE SRAMS
# Each access is followed from the macro's pins through its capture flops to
# the slots that use the word. Slots are numbered by advancing edges, so the
# slot at stage k before advancing edge n is slot n - k.
SRAM_RULES = [
    "line-window read: its captured word is loaded by the back half's R1 (advance & back_valid_stage[0], "
    "bank r0_back_row_odd) before the macro captures again",
    "level read: its captured word enters the R7 column sum of a slot, directly or through the window "
    "registers, whose ghost flag leaves with a pushed beat (push = advance & back_valid_stage[11]); the "
    "column uses byte (r7_row + 2) mod 4, and byte r7_row when r7_row_ge4",
    "front level: the column sum at R7 also takes the real front level of the slot there (levels_r7), "
    "which is needed on the same terms as the level read",
    "write: a needed read returns it before that address is written again, byte by byte in the level memory",
]


class Access:
    def __init__(self, write, sources=None, hold=None):
        self.write = write
        self.sources = sources or {}    # the writes that a read returns, by byte
        self.hold = hold                # the hold pulse whose levels a level write takes
        self.used_bytes = set()
        self.needed = False


def trace_data_flow(run):
    macro_ident = {path: ident for ident, path in run.srams.items()}
    gate_ident = {path: ident for ident, path in run.gates.items()}
    for path in run.srams.values():
        if path not in SRAMS:
            raise AuditError(f"run {run.name}: SRAM {path} is not in the SRAM table")
    for path in SRAMS:
        if path not in macro_ident:
            raise AuditError(f"run {run.name}: SRAM {path} of the table is not in the design")
        if path + ".u_capture_gate" not in gate_ident:
            raise AuditError(f"run {run.name}: SRAM {path} has no capture gate")

    def gate_pulses(path):
        if path not in gate_ident:
            raise AuditError(f"run {run.name}: no gate {path}")
        return set(run.pulse_edges(gate_ident[path], "core"))

    captures = {path: gate_pulses(path + ".u_capture_gate") for path in SRAMS}
    hold_pulses = gate_pulses("u_level_memory.u_hold_gate")
    window_pulses = gate_pulses("u_level_memory.u_window_gate")

    accesses_at = {path: {} for path in SRAMS}
    start_time = run.core_times[run.core_start]
    for path in SRAMS:
        for t, enable, write, read, address, mask in run.accesses.get(macro_ident[path], []):
            if t < start_time:
                continue
            if t not in run.core_index:
                raise AuditError(f"run {run.name}: {path} is enabled off the core clock at {t} ps")
            if enable != "1" or write not in "01" or read not in "01" or address is None or mask is None:
                raise AuditError(f"run {run.name}: {path} has unknown controls at {t} ps")
            if write == read:
                raise AuditError(f"run {run.name}: {path} is enabled with A_WEN equal to A_REN at {t} ps")
            if path == LEVEL_SRAM:
                written = [byte for byte in range(4) if (mask >> (8 * byte)) & 0xff]
            else:
                written = [0]
            accesses_at[path][run.core_index[t]] = (write == "1", address, written)

    all_accesses = {path: [] for path in SRAMS}
    last_write = {path: {} for path in SRAMS}
    last_read = {path: None for path in SRAMS}
    captured = {path: None for path in SRAMS}
    capture_events = {path: [] for path in SRAMS}
    captured_once = set()
    hold_source = None
    window_middle = []
    window_left = []
    slot_sources = {}
    window_needed = set()
    needed_front_levels = set()
    core = run.core

    for edge in range(run.core_edges):
        advance = core["advance"][edge]
        slot = run.slot_base[edge]

        # back half R1 loads the selected bank's captured words
        if advance and core["back_valid"][edge] & 1:
            bank = core["back_row_odd"][edge]
            for part in "xyz":
                path = f"u_line_window.g_bank[{bank}].u_{part}"
                if captured[path] is not None:
                    captured[path].needed = True

        # level window at R7, whose column adds the front level of the slot there
        row = core["r7_row"][edge]
        level_read = captured[LEVEL_SRAM]
        used = {(row + 2) % 4} | ({row} if core["r7_row_ge4"][edge] else set())
        column = [("read", level_read, frozenset(used))] if level_read is not None else []
        if advance and run.front_real(edge, 7):
            column.append(("front", slot - 7))
        right = [] if core["r7_line_end"][edge] else column
        if advance:
            slot_sources[slot - 7] = window_left + window_middle + right
        if edge in window_pulses:
            load = [("window", edge)]
            window_left = load if core["r7_first"][edge] else window_middle + load
            window_middle = column + load

        # output beat
        if core["push"][edge]:
            for source in slot_sources.pop(slot - 11, []):
                if source[0] == "read":
                    source[1].needed = True
                    source[1].used_bytes |= source[2]
                elif source[0] == "front":
                    needed_front_levels.add(source[1])
                else:
                    window_needed.add(source[1])
            for old in [key for key in slot_sources if key < slot - 11]:
                del slot_sources[old]

        # level write takes the held levels of the first pair
        held_before = hold_source
        if edge in hold_pulses:
            hold_source = edge

        # captures load the last read
        for path in SRAMS:
            if edge in captures[path]:
                source = last_read[path]
                first = source is not None and id(source) not in captured_once
                if source is not None:
                    captured_once.add(id(source))
                capture_events[path].append((edge, source, first))
                captured[path] = source

        # accesses
        for path in SRAMS:
            access = accesses_at[path].get(edge)
            if access is None:
                continue
            write, address, written = access
            if write:
                record = Access(True, hold=held_before)
                for byte in written:
                    last_write[path][(address, byte)] = record
            else:
                record = Access(False, {byte: last_write[path].get((address, byte)) for byte in range(4)})
                last_read[path] = record
            all_accesses[path].append(record)

    # writes that needed reads return
    for path in SRAMS:
        for record in all_accesses[path]:
            if record.write or not record.needed:
                continue
            used = record.used_bytes if path == LEVEL_SRAM else {0}
            for byte in used:
                source = record.sources.get(byte)
                if source is not None:
                    source.needed = True

    needed_pulses = {}
    for path in SRAMS:
        needed_pulses[path + ".u_capture_gate"] = {
            edge for edge, source, first in capture_events[path] if first and source.needed}
    needed_pulses["u_level_memory.u_hold_gate"] = {
        record.hold for record in all_accesses[LEVEL_SRAM]
        if record.write and record.needed and record.hold is not None}
    needed_pulses["u_level_memory.u_window_gate"] = window_needed
    run.needed_pulses = needed_pulses
    run.needed_front_levels = needed_front_levels

    run.sram_counts = {}
    for path in SRAMS:
        records = all_accesses[path]
        reads = [record for record in records if not record.write]
        writes = [record for record in records if record.write]
        run.sram_counts[path] = {
            "enabled": len(records),
            "reads": len(reads),
            "writes": len(writes),
            "needed_reads": sum(record.needed for record in reads),
            "needed_writes": sum(record.needed for record in writes),
        }


# GATES
def match_gates(run):
    matched = {}
    problems = []
    used_rows = set()
    for ident, path in sorted(run.gates.items(), key=lambda item: item[1]):
        rows = [(index, gate, gate.pattern.match(path)) for index, gate in enumerate(GATES)]
        rows = [(index, gate, match) for index, gate, match in rows if match]
        if len(rows) != 1:
            problems.append(f"FAIL gate {path}: matches {len(rows)} rows of the gate table")
            continue
        index, gate, match = rows[0]
        used_rows.add(index)
        matched[ident] = (gate, gate.unit.format(**match.groupdict()))
    for index, gate in enumerate(GATES):
        if index not in used_rows:
            problems.append(f"FAIL table row {gate.pattern.pattern}: matches no gate of the design")
    return matched, problems


def count_gates(run, matched):
    results = []
    for ident, (gate, unit) in matched.items():
        path = run.gates[ident]
        clock_edges = len(run.core_rows) if gate.clock == "core" else len(run.bus_rows)
        if run.totals[ident][0] != clock_edges:
            raise AuditError(f"run {run.name}: {path} does not run on the {gate.clock} clock of its row")
        edges = run.pulse_edges(ident, gate.clock)
        cycles = run.core_edges if gate.clock == "core" else run.bus_edges
        needless = [edge for edge in edges if not gate.needed(run, path, edge)]
        residue = [edge for edge in needless if gate.residue is not None and gate.residue(run, path, edge)]
        unexplained = sorted(set(needless) - set(residue))
        results.append({
            "path": path, "unit": unit, "stage": gate.stage, "gate": gate, "cycles": cycles,
            "pulses": len(edges), "needless": len(needless), "residue": len(residue),
            "unexplained": len(unexplained),
            "first": run.edge_time(unexplained[0], gate.clock) if unexplained else None,
        })
    return sorted(results, key=lambda result: report_order(result))


# Units in the order of the table, lanes side by side, then gates in the
# order of their rows.
def report_order(result):
    row = GATES.index(result["gate"])
    first_row = min(index for index, gate in enumerate(GATES) if gate.unit == result["gate"].unit)
    return (first_row, result["unit"], row, entry_key(result["path"]), result["path"])


def entry_key(path):
    number = re.search(r"\[(\d+)\]", path)
    return int(number.group(1)) if number else 0


# REPORT
def percent(part, whole):
    return f"{100.0 * part / whole:6.2f}" if whole else "     -"


def report_run(run, results, seconds, held, lines):
    lines.append(f"RUN {run.name} ({'held to the bars' if held else 'measured only'}): "
                 f"{run.core_edges} core edges, {run.bus_edges} bus edges after reset, {seconds:.1f} s")
    lines.append("")
    lines.append(f"  {'unit':<16} {'stage':<15} {'gate':<46} {'cycles':>7} {'pulses':>7} {'needless':>8} "
                 f"{'residue':>7} {'needless %':>10}")
    entries = [result for result in results if result["stage"] == "entry"]
    for result in results:
        if result["stage"] == "entry":
            continue
        lines.append(f"  {result['unit']:<16} {result['stage']:<15} {result['path']:<46} {result['cycles']:>7} "
                     f"{result['pulses']:>7} {result['needless']:>8} {result['residue']:>7} "
                     f"{percent(result['needless'], result['cycles']):>10}")
    if entries:
        pulses = sum(result["pulses"] for result in entries)
        needless = sum(result["needless"] for result in entries)
        residue = sum(result["residue"] for result in entries)
        name = f"g_entry[0..{max(entry_key(result['path']) for result in entries)}] ({len(entries)} gates)"
        cycles = entries[0]["cycles"]
        lines.append(f"  {'noise table':<16} {'entry':<15} {name:<46} {cycles:>7} {pulses:>7} {needless:>8} "
                     f"{residue:>7} {percent(needless, cycles * len(entries)):>10}")
    lines.append("")

    # GROUPS
    # Lanes are summed, and open % is pulses per gate and clock edge.
    groups = {}
    for result in results:
        name = re.sub(r"lane \d+", "lanes", result["unit"])
        name += " entries" if result["stage"] == "entry" else ""
        group = groups.setdefault(name, {"gates": 0, "edges": 0, "pulses": 0, "needless": 0, "residue": 0})
        group["gates"] += 1
        group["edges"] += result["cycles"]
        for key in ("pulses", "needless", "residue"):
            group[key] += result[key]
    lines.append(f"  {'gate group':<20} {'gates':>5} {'pulses':>8} {'needless':>8} {'residue':>7} {'open %':>7} "
                 f"{'needless %':>10}")
    for name, group in groups.items():
        lines.append(f"  {name:<20} {group['gates']:>5} {group['pulses']:>8} {group['needless']:>8} "
                     f"{group['residue']:>7} {percent(group['pulses'], group['edges']):>7} "
                     f"{percent(group['needless'], group['edges']):>10}")
    lines.append("")
    lines.append(f"  {'SRAM':<28} {'enabled':>8} {'reads':>7} {'writes':>7} {'needed r':>9} {'needed w':>9} "
                 f"{'needless':>9} {'needless %':>10}")
    for path in SRAMS:
        counts = run.sram_counts[path]
        needless = counts["enabled"] - counts["needed_reads"] - counts["needed_writes"]
        lines.append(f"  {path:<28} {counts['enabled']:>8} {counts['reads']:>7} {counts['writes']:>7} "
                     f"{counts['needed_reads']:>9} {counts['needed_writes']:>9} {needless:>9} "
                     f"{percent(needless, counts['enabled']):>10}")
    lines.append("")


def judge_run(run, results):
    failures = []
    for result in results:
        if result["unexplained"]:
            failures.append(f"FAIL gate {result['path']} in {run.name}: {result['unexplained']} needless pulses "
                            f"of {result['pulses']} (first at {result['first']} ps); needed only on "
                            f"{result['gate'].needed.text}")
    for path in SRAMS:
        counts = run.sram_counts[path]
        needless = counts["enabled"] - counts["needed_reads"] - counts["needed_writes"]
        if needless:
            failures.append(f"FAIL sram {path} in {run.name}: {needless} needless enables of {counts['enabled']} "
                            f"({counts['reads'] - counts['needed_reads']} reads, "
                            f"{counts['writes'] - counts['needed_writes']} writes)")
    return failures


def table_notes():
    lines = ["NEEDED PULSES", ""]
    for gate in GATES:
        lines.append(f"  {gate.name}: {gate.needed.text}")
    lines += ["", "NEEDED SRAM ACCESSES", ""]
    lines += [f"  {rule}" for rule in SRAM_RULES]
    lines += ["", "RESIDUES", ""]
    for gate in GATES:
        if gate.residue is not None:
            lines.append(f"  {gate.name}: {gate.reason}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", default="tb/parrotlet_hdr_tb.sv")
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("--time-limit", type=float, default=120.0)
    parser.add_argument("--period-ns", required=True, help="the grade's core clock period, as the bench takes it")
    parser.add_argument("--measure", action="store_true", help="report only, no bars")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    problems = []
    lines = []

    # FILE LIST
    monitor = os.path.join(args.out, "gating_audit_monitor.sv")
    with open(monitor, "w") as stream:
        stream.write(monitor_text(args.macros))
    files = ["+define+FUNCTIONAL",
             f"{args.kit_dir}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             f"{args.kit_dir}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
    files += [f"{args.kit_dir}/sg13g2_sram/verilog/{macro}.v" for macro in args.macros]
    files += [f"{args.kit_dir}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += args.rtl + [args.bench, monitor]
    for path in files[1:]:
        if not os.path.isfile(path):
            print(f"FAIL missing file {path}")
            return 1
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")

    for name in args.runs:
        if name not in RUNS:
            print(f"FAIL unknown run {name}")
            return 1

    # RUNS
    for name in args.runs:
        plusargs, held = RUNS[name]
        run_dir = os.path.join(args.out, name)
        os.makedirs(run_dir, exist_ok=True)
        try:
            trace, seconds = simulate(args, name, plusargs, file_list, run_dir)
            run = Run(name, trace)
            trace_data_flow(run)
            matched, table_problems = match_gates(run)
            results = count_gates(run, matched)
        except AuditError as error:
            problems.append(f"FAIL {error}")
            continue
        problems += [f"{problem} (run {name})" for problem in table_problems]
        report_run(run, results, seconds, held, lines)
        if held and not args.measure:
            problems += judge_run(run, results)

    lines += table_notes()
    with open(os.path.join(args.out, "report.txt"), "w") as stream:
        stream.write("\n".join(lines + problems) + "\n")
    print("\n".join(lines))
    for problem in problems:
        print(problem)
    if problems:
        print(f"gating audit: FAIL, {len(problems)} problems")
        return 1
    print("gating audit: PASS" if not args.measure else "gating audit: measured, no bars applied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
