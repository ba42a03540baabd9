# Stitched netlist with one chain link cut: the scan input of a flop near
# the middle of chain 3 is left open. Run by openroad -python with the
# stitched database, its chain definitions and the netlist to write.

import json
import sys

from openroad import Design, Tech

stitched, chains, netlist = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(stitched)
block = design.getBlock()

elements = json.load(open(chains))["chains"][3]["elements"]
flops = [e for e in elements if e["kind"] == "flop"]
victim = block.findInst(flops[len(flops) // 2]["instance"])
victim.findITerm("SI").disconnect()
print(f"cut: {victim.getName()} SI left open")

design.evalTclString(f"write_verilog {netlist}")
