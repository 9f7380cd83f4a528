#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# table_variants.py : probe copies of the table RTL for run 11
# ----------------------------------------------------------------------------
"""Write copies of rtl/ in which one part of cgw_txn_table is cut, and
optionally synthesize the table alone from each. The copies are probes of
what each part costs; none of them is a working design."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = "cgw_txn_table.sv"


def cut(text, start, end, replacement):
    first = text.index(start)
    last = text.index(end, first)
    return text[:first] + replacement + text[last:]


def read_ports(text):
    text = cut(text, "  // ACE-Lite master\n  always_comb begin", "  assign read_grant",
               "  assign ar_pick_line    = '0;\n  assign write_pick_line = '0;\n"
               "  assign write_pick_slot = '0;\n\n")
    outputs = ["choice_pe", "choice_tid", "choice_line", "int_mask", "int_type",
               "int_sec_pe", "int_gen", "int_line"]
    return cut(text, "  // Response builder\n  always_comb begin", "  // A RETRY choice holds no entry",
               "".join(f"  assign {name} = '0;\n" for name in outputs) + "\n")


def to_send(text):
    for old in ["entry_to_send[e] <= to_send_next;",
                "entry_to_send[e] <= c_retry ? 16'd0 : c_pending;",
                "entry_to_send[e] <= c_fill ? c_victim_pending : 16'd0;"]:
        if old not in text:
            raise ValueError(f"to_send: '{old}' not found")
        text = text.replace(old, "entry_to_send[e] <= '0;")
    return text


def line_compare(text):
    old = "line_match[e] = entry_valid[e] & ~spare[e] & (entry_line[e] == request_line);"
    if old not in text:
        raise ValueError("line_compare: match expression not found")
    return text.replace(old, "line_match[e] = entry_valid[e] & ~spare[e];")


def victim_line(text):
    old = "        line_q <= c_victim_line;\n"
    if old not in text:
        raise ValueError("victim_line: spare load not found")
    return text.replace(old, "")


def sent_vector(text):
    start = "    // Interventions owed and to send\n"
    end = "    // Local memory writes\n"
    body = """    // Interventions owed and to send
    logic [15:0] sent_q;
    logic [15:0] sent_next;

    always_comb begin
      sent_next = sent_q;
      if (link_rise) begin
        sent_next = '0;
      end
      if (int_sent[e]) begin
        sent_next = sent_next | int_sent_pe;
      end
      if (response_resend[e]) begin
        sent_next = sent_next & ~response_pe_onehot;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[e] <= '0;
        sent_q     <= '0;
      end else if (load_entry[e] | load_spare[e]) begin
        pending[e] <= '0;
        sent_q     <= '0;
      end else if (c_entry_select[e]) begin
        pending[e] <= c_retry ? 16'd0 : c_pending;
        sent_q     <= '0;
      end else if (c_spare_select[e]) begin
        pending[e] <= c_fill ? c_victim_pending : 16'd0;
        sent_q     <= '0;
      end else begin
        if (response_answer[e]) begin
          pending[e] <= pending[e] & ~response_pe_onehot;
        end
        sent_q <= sent_next;
      end
    end

    assign entry_to_send[e] = pending[e] & ~sent_q;

"""
    return cut(text, start, end, body)


def read_index(text):
    outputs = """  function automatic logic [INDEX_WIDTH-1:0] pick_index(input logic [TABLE_DEPTH-1:0] pick);
    pick_index = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      if (pick[e]) begin
        pick_index = pick_index | INDEX_WIDTH'(e);
      end
    end
  endfunction

  assign ar_pick_line    = (|ar_pick) ? entry_line[pick_index(ar_pick)][26:0] : 27'd0;
  assign write_pick_line = (|write_pick) ? entry_line[pick_index(write_pick)][26:0] : 27'd0;
  assign write_pick_slot = ~(|write_pick) ? 6'd0
                         : join_write[pick_index(write_pick)] ? entry_join_slot[pick_index(write_pick)]
                         : entry_data_slot[pick_index(write_pick)];

"""
    text = cut(text, "  // ACE-Lite master\n  always_comb begin", "  assign read_grant", outputs)
    responses = """  assign choice_pe   = ~(|choice_entry) ? 4'd0 : choice_join ? entry_join_pe[pick_index(choice_entry)] : entry_pe[pick_index(choice_entry)];
  assign choice_tid  = ~(|choice_entry) ? 8'd0 : choice_join ? entry_join_tid[pick_index(choice_entry)] : entry_tid[pick_index(choice_entry)];
  assign choice_line = (|choice_entry) ? entry_line[pick_index(choice_entry)] : 29'd0;
  assign int_mask    = (|int_entry) ? entry_to_send[pick_index(int_entry)] : 16'd0;
  assign int_type    = (|int_entry) ? entry_int_type[pick_index(int_entry)] : 2'd0;
  assign int_sec_pe  = (|int_entry) ? entry_pe[pick_index(int_entry)] : 4'd0;
  assign int_gen     = (|int_entry) ? entry_gen[pick_index(int_entry)] : GEN_WIDTH'(0);
  assign int_line    = (|int_entry) ? entry_line[pick_index(int_entry)] : 29'd0;

"""
    return cut(text, "  // Response builder\n  always_comb begin", "  // A RETRY choice holds no entry", responses)


def response_lines(text):
    for name in ["choice_line", "int_line"]:
        pattern = re.compile(rf"^      {name}\s*=\s*{name}\s*\|.*$\n", re.M)
        if not pattern.search(text):
            raise ValueError(f"response_lines: {name} selection not found")
        text = pattern.sub("", text)
    return text


def memory_lines(text):
    for name in ["ar_pick_line", "write_pick_line"]:
        pattern = re.compile(rf"^      {name}\s*=\s*{name}\s*\|.*$\n", re.M)
        if not pattern.search(text):
            raise ValueError(f"memory_lines: {name} selection not found")
        text = pattern.sub("", text)
    return text


VARIANTS = {"read_ports": read_ports, "to_send": to_send, "line_compare": line_compare,
            "victim_line": victim_line, "sent_vector": sent_vector, "read_index": read_index,
            "response_lines": response_lines, "memory_lines": memory_lines}


def synthesize(folder, liberty):
    script = (f"read_liberty -lib {liberty}; "
              f"read_slang -G TABLE_DEPTH=24 {folder / TABLE} {folder / 'cgw_clock_gate.sv'} --top cgw_txn_table; "
              "synth -flatten -top cgw_txn_table; "
              f"dfflibmap -liberty {liberty}; abc -liberty {liberty}; opt_clean; "
              f"tee -q -o {folder / 'stat.txt'} stat -liberty {liberty}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"table_variants: yosys failed on {folder}\n{result.stderr[-2000:]}")
    log = (folder / "stat.txt").read_text()
    cells = re.findall(r"^\s+(\d+)\s+\S+\s+cells$", log, re.M)
    area = re.search(r"Chip area for module '\\cgw_txn_table': ([\d.]+)", log)
    if not cells or not area:
        sys.exit(f"table_variants: no cell count or area for {folder}")
    return int(cells[-1]), float(area.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "table_variants")
    parser.add_argument("--synthesize", action="store_true")
    parser.add_argument("--liberty", default="/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/"
                        "sky130_fd_sc_hd__tt_025C_1v80.lib")
    arguments = parser.parse_args()

    source = (ROOT / "rtl" / TABLE).read_text()
    folders = {"as_frozen": source}
    for name, change in VARIANTS.items():
        folders[name] = change(source)
    for name, text in folders.items():
        folder = arguments.out / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(ROOT / "rtl", folder)
        (folder / TABLE).write_text(text)
        line = f"{name:14s} {folder}"
        if arguments.synthesize:
            cells, area = synthesize(folder, arguments.liberty)
            line += f"  {cells} cells  {area:.0f} um2"
        print(line)


if __name__ == "__main__":
    main()
