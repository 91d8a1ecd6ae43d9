import argparse
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# (file, text, replacement) for each surviving mutant of the sign-off's draw, written as RTL
EDITS = {
    16: [("rtl/fft_delay_sram.sv",
          "      sram_sp_64x64 u_delay_64 (\n        .clk        (clk),\n        .enable     (enable),",
          "      sram_sp_64x64 u_delay_64 (\n        .clk        (clk),\n        .enable     (1'b1),")],
    29: [("rtl/fft_twiddle.sv",
          "  always_ff @(posedge clk or negedge reset_n) begin\n    if (!reset_n)\n      lead <= '0;\n    else\n      lead <= lead_next;\n  end\n",
          "  generate\n    if (STAGE == 2) begin : g_lead_unreset\n      always_ff @(posedge clk)\n        lead <= lead_next;\n"
          "    end else begin : g_lead\n      always_ff @(posedge clk or negedge reset_n)\n        if (!reset_n)\n          lead <= '0;\n"
          "        else\n          lead <= lead_next;\n    end\n  endgenerate\n")],
    90: [("rtl/ridge.sv",
          "      if (take) begin\n        best_power <= power_3;\n        best_bin <= bin_3;\n      end\n    end\n",
          "      if (take)\n        best_power <= power_3;\n    end\n\n  always_ff @(posedge clk)\n    if (take)\n      best_bin <= bin_3;\n")],
    95: [("rtl/fft_butterfly.sv",
          "    if (position_next == 8'd0) begin\n      done_beam <= tag_beam;\n",
          "    if (position_next == 8'd0 || STAGE == 6)\n      done_beam <= tag_beam;\n    if (position_next == 8'd0) begin\n")],
    98: [("rtl/cfar.sv",
          "if (in_frame.data && !in_first && count_bin == 8'(LAST_BASE + j))",
          "if (in_frame.data && count_bin == 8'(LAST_BASE + j))")],
    101: [("rtl/fft_twiddle.sv",
           "    end else if (lead_next == 8'd3) begin\n      tag_data <= in_data;\n      tag_beam <= in_beam;\n      tag_pattern <= in_pattern;\n    end\n",
           "    end else begin\n      if (lead_next == 8'd3) begin\n        tag_data <= in_data;\n        tag_pattern <= in_pattern;\n      end\n"
           "      if ((lead_next == 8'd3) != (STAGE == 2))\n        tag_beam <= in_beam;\n    end\n")],
    106: [("rtl/hop_ctrl.sv",
           "assign request = load_request && !load_taken;",
           "assign request = load_request;")],
    108: [("rtl/bin_power.sv",
           "      if (first_1)\n        out_frame <= in_frame;",
           "      if (!first_1)\n        out_frame <= in_frame;")],
}

# an unchanged copy, whose proof shows what the equivalence run can decide, and a change that the ports
# show at once, its bad input
PLANTED = {
    "unchanged": [],
    "id_word": [("rtl/ahb_regs.sv",
                 "localparam logic [31:0] BLOCK_ID = 32'h4446_4201;",
                 "localparam logic [31:0] BLOCK_ID = 32'h4446_4301;")],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=[str(number) for number in EDITS] + list(PLANTED))
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    edits = PLANTED[arguments.name] if arguments.name in PLANTED else EDITS[int(arguments.name)]

    files = json.loads((ROOT / "design.json").read_text())["files"]
    target = arguments.folder
    if target.exists():
        shutil.rmtree(target)
    for name in files:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target / name)

    for name, text, replacement in edits:
        path = target / name
        source = path.read_text()
        if source.count(text) != 1:
            sys.exit(f"mutant {arguments.name}: {name} holds the text {source.count(text)} times, not once")
        path.write_text(source.replace(text, replacement))
        print(f"mutant {arguments.name}: {name} edited in {target}")


if __name__ == "__main__":
    main()
