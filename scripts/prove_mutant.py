import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = json.loads((ROOT / "design.json").read_text())

# each unit holds the mutant's block and the blocks that read what it changes, against a copy with the mutant;
# cut runs after elaboration, which flattens the unit, and makes the named wires and the boxes free
UNITS = {
    16: {"top": "mutant_16", "cut": ["cutpoint -blackbox"]},
    29: {"top": "mutant_29", "cut": ["cutpoint -blackbox"]},
    95: {"top": "mutant_95", "cut": []},
    101: {"top": "mutant_101", "cut": ["cutpoint -blackbox"]},
    108: {"top": "mutant_108", "cut": ["cutpoint " + " ".join(f"w:fft.{name}" for name in (
        "stage_out", "stage_data", "stage_beam", "stage_pattern", "stage_saturated", "twiddle_out", "twiddle_data",
        "twiddle_beam", "twiddle_pattern", "twiddle_saturated", "peak_valid", "peak_beam", "peak_level",
        "entry_data", "entry_beam", "entry_pattern", "entry_exponent")), "cutpoint -blackbox"]},
}

# a change on top of the mutant that a port of the unit shows, the bad input that the proof must reject
BAD = {
    16: ("rtl/fft_delay_sram.sv", "      write <= position_next[0];\n", "      write <= position_next[0] || !position_next[7];\n"),
    29: ("rtl/fft_twiddle.sv", "      saturated <= product_data && !product_trivial && (real_clip || imaginary_clip);\n",
         "      saturated <= !product_data;\n"),
    95: ("rtl/fft_butterfly.sv", "if (position_next == 8'd0 || STAGE == 6)", "if (position_next == 8'd1)"),
    101: ("rtl/fft_twiddle.sv", "        tag_pattern <= in_pattern;\n", "        tag_pattern <= ~in_pattern;\n"),
    108: ("rtl/bin_power.sv", "out_frame <= in_frame;", "out_frame <= {in_frame[FRAME_BITS-1:1], ~in_frame[0]};"),
}

# a short bounded run first, which also writes the model that the unbounded proof reads
BOUNDED_DEPTH = 4

SBY = """[options]
mode bmc
depth {depth}
timeout {timeout}

[engines]
abc bmc3

[script]
read_slang --top {top} {files}
hierarchy -top {top}
{cut}
hierarchy -top {top}
flatten
setundef -zero -init
opt_merge -share_all
opt_clean

[files]
{listing}
"""


def mutant_copy(number, folder, bad):
    subprocess.run([sys.executable, str(ROOT / "scripts/apply_mutant.py"), str(number), str(folder)],
                   check=True, stdout=subprocess.DEVNULL)
    if bad:
        name, text, replacement = BAD[number]
        path = folder / name
        source = path.read_text()
        if source.count(text) != 1:
            sys.exit(f"unit {number}: {name} holds the bad input's text {source.count(text)} times, not once")
        path.write_text(source.replace(text, replacement))

    # every module of the copy gets the prefix m_, so that both copies stand in one design
    modules = []
    for name in DESIGN["files"]:
        modules += re.findall(r"^module\s+(\w+)", (ROOT / name).read_text(), re.M)
    modules = [module for module in modules if module != "dfb_pkg"]
    for name in DESIGN["files"]:
        if name.endswith("dfb_pkg.sv"):
            continue
        path = folder / name
        text = path.read_text()
        for module in modules:
            text = re.sub(rf"\b{module}\b", "m_" + module, text)
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("number", type=int, choices=sorted(UNITS))
    parser.add_argument("--bad", action="store_true", help="prove the unit's bad input instead, which must fail")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--folder", type=Path, default=ROOT / "build/formal")
    arguments = parser.parse_args()

    unit = UNITS[arguments.number]
    name = f"mutant_{arguments.number}" + ("_bad" if arguments.bad else "")
    folder = arguments.folder.resolve() / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    mutant_copy(arguments.number, folder / "mutant", arguments.bad)

    listing = []
    for source in DESIGN["files"]:
        listing.append(("golden_" + Path(source).name, ROOT / source))
    for source in DESIGN["files"]:
        if not source.endswith("dfb_pkg.sv"):
            listing.append(("mutant_" + Path(source).name, folder / "mutant" / source))
    listing.append(("delay_macro.sv", ROOT / "formal/delay_macro.sv"))
    listing.append((unit["top"] + ".sv", ROOT / "formal" / (unit["top"] + ".sv")))

    (folder / "prove.sby").write_text(SBY.format(
        depth=BOUNDED_DEPTH, timeout=arguments.timeout, top=unit["top"], files=" ".join(local for local, _ in listing),
        cut="\n".join(unit["cut"]), listing="\n".join(f"{local} {path}" for local, path in listing)))

    start = time.monotonic()
    run = subprocess.run(["sby", "-f", "prove.sby"], cwd=folder, capture_output=True, text=True)
    log = run.stdout + run.stderr
    status_file = folder / "prove" / "status"
    bounded = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    print("\n".join(line for line in run.stdout.splitlines() if "summary:" in line or "DONE" in line))

    # the unbounded proof on the same model: cleanup, retiming, register correspondence, induction and
    # reachability. Interpolation is left out, because on unit 101 it spent 90 s before reachability took 3 s
    status = "FAIL" if bounded == "FAIL" else "ERROR"
    if bounded == "PASS":
        left = arguments.timeout - (time.monotonic() - start)
        model = folder / "prove" / "model" / "design_aiger.aig"
        try:
            proof = subprocess.run(["yosys-abc", "-c", f"read_aiger {model}; fold; dprove -v -j"],
                                   capture_output=True, text=True, timeout=max(left, 1))
            text = proof.stdout + proof.stderr
            status = ("PASS" if "Networks are equivalent" in text else
                      "FAIL" if "are not equivalent" in text.lower() else "UNDECIDED")
        except subprocess.TimeoutExpired as expired:
            text = expired.stdout or ""
            text = (text.decode() if isinstance(text, bytes) else text) + "\ntimed out\n"
            status = "TIMEOUT"
        log += "\n" + text
        print("\n".join(line for line in text.splitlines() if "Networks are" in line or "proved" in line
                        or "asserted" in line or "timed out" in line))
    (folder / "prove.log").write_text(log)
    print(f"{name}: {status} after {time.monotonic() - start:.0f} s (limit {arguments.timeout} s)")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
