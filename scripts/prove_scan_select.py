"""Proof behind the at-speed exception on the scan data paths.

The top's functional, capture, BIST and TAP modes hold scan_en at 0 and
leave the chain paths through the slices' scan pins untimed for setup. That
holds if no scan flop's state depends on its scan input while its scan
enable is 0. For every scan flop of the kit's libraries, Yosys builds the
cell from its Liberty function, and a SAT proof by induction shows that two
copies fed the same clock and data, with SE at 0 and scan inputs free and
different, keep the same output forever. With --enable-free the enable is
left free too, which must fail, so that the proof is seen to find a
dependence.
"""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
parser.add_argument("--enable-free", action="store_true", help="leave SE free (a bad input: the proof must fail)")
parser.add_argument("--report", help="file for the results")
args = parser.parse_args()

libraries = [os.path.join(args.platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib") for vt in ("RVT", "LVT", "SLVT")]

wrapper = """
module miter (input CLK, input D, input SE, input SI_A, input SI_B, output SAME);
  wire q_a, q_b;
  {cell} copy_a (.CLK(CLK), .D(D), .SE({enable}), .SI(SI_A), .QN(q_a));
  {cell} copy_b (.CLK(CLK), .D(D), .SE({enable}), .SI(SI_B), .QN(q_b));
  assign SAME = q_a == q_b;
endmodule
"""

results = []
failed = False
with tempfile.TemporaryDirectory() as work:
    for library in libraries:
        if not os.path.exists(library):
            sys.exit(f"prove_scan_select: {library} is missing")
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            cells = sorted(set(re.findall(r"cell \((SDF[HL]x\d+_ASAP7_75t_\w+)\)", handle.read())))
        if not cells:
            sys.exit(f"prove_scan_select: no scan flop in {library}")
        for cell in cells:
            source = os.path.join(work, f"{cell}.v")
            with open(source, "w") as handle:
                handle.write(wrapper.format(cell=cell, enable="SE" if args.enable_free else "1'b0"))
            # Both copies start equal, as two flops that the same chain
            # position would load. The induction proves SAME at every cycle.
            script = (f"read_liberty -ignore_miss_func {library}; read_verilog {source}; "
                      f"hierarchy -top miter; proc; flatten; opt_clean; "
                      f"sat -tempinduct -prove SAME 1 -set-init-zero -seq 1 -maxsteps 8 -verify miter")
            run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=300)
            log = run.stdout + run.stderr
            if run.returncode == 0 and "Induction step proven: SUCCESS!" in log:
                verdict = "proved"
            elif run.returncode != 0 and re.search(r"model found( for base case)?: FAIL!", log):
                verdict = "failed"
                failed = True
            else:
                verdict = "undecided"
                failed = True
            results.append(f"{cell:28s} {os.path.basename(library):45s} {verdict}")

lines = ["Scan input ignored while scan enable is " + ("free" if args.enable_free else "0"), ""] + results
lines.append("")
lines.append(f"{'FAIL' if failed else 'PASS'} scan select: {sum(r.endswith('proved') for r in results)} of {len(results)} scan flops proved")
text = "\n".join(lines) + "\n"
if args.report:
    with open(args.report, "w") as handle:
        handle.write(text)
print(text, end="")
sys.exit(1 if failed else 0)
