# Spare flip-flop put on a scan chain, for the layout check

import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Find the last flop of chain 0, which drives the scan_out[0] gate
port = block.findBTerm("scan_out[0]")
gate = next(i.getInst() for i in port.getNet().getITerms() if i.isOutputSignal())
flop = next(i.getInst() for i in gate.findITerm("A").getNet().getITerms() if i.isOutputSignal())
# Follow buffers and inverters back to the flop
while not flop.getMaster().getName().startswith("SDF"):
    flop = next(i.getInst() for i in flop.findITerm("A").getNet().getITerms() if i.isOutputSignal())
spare = block.findInst("spare_g001_dff0")
if spare is None:
    sys.exit("chain_bad: no spare_g001_dff0")

# Splice the spare in front of that flop, on the flop's clock
si_net = flop.findITerm("SI").getNet()
for pin in ("SI", "CLK"):
    net = spare.findITerm(pin).getNet()
    if net is not None:
        net.setDoNotTouch(False)
    spare.findITerm(pin).disconnect()
spare.findITerm("SI").connect(si_net)
spare.findITerm("CLK").connect(flop.findITerm("CLK").getNet())
spliced = odb.dbNet_create(block, "chain_bad_spare_q")
spare.findITerm("QN").connect(spliced)
si_net.setDoNotTouch(False)
flop.findITerm("SI").disconnect()
flop.findITerm("SI").connect(spliced)
odb.write_db(db, target)
print(f"chain_bad: {spare.getName()} spliced in front of {flop.getName()} on chain 0, written to {target}")
