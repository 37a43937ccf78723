# ----------------------------------------------------------------------------
# break_chain_rule.py
# Copy of a placed database that breaks one chain rule
# ----------------------------------------------------------------------------

import re
import sys

from openroad import Design, Tech

source, target, rule = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def chain_of(index):
    chain = []
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    while net is not None:
        pending = [net]
        loads = []
        while pending:
            current = pending.pop()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    loads.append(iterm.getInst())
                elif is_buffer(iterm.getInst()):
                    pending.append(iterm.getInst().findITerm("Y").getNet())
        if len(loads) != 1:
            break
        chain.append(loads[0])
        net = loads[0].findITerm("QN").getNet()
    return chain


def output_pin(index, last):
    """The port, or the buffer input, that takes the chain's last QN."""
    port = block.findBTerm(f"scan_out[{index}]")
    net = last.findITerm("QN").getNet()
    if port.getNet().getName() == net.getName():
        return port
    for iterm in net.getITerms():
        current = iterm
        while current.isInputSignal() and is_buffer(current.getInst()):
            out = current.getInst().findITerm("Y").getNet()
            if any(bterm.getName() == port.getName() for bterm in out.getBTerms()):
                return iterm
            loads = [load for load in out.getITerms() if load.isInputSignal()]
            if len(loads) != 1:
                break
            current = loads[0]
    sys.exit(f"break_chain_rule.py: scan_out[{index}] is not reached from {last.getName()}")


def restitch(index, old, new):
    for previous, inst in zip(new, new[1:]):
        serial = inst.findITerm("SI")
        net = previous.findITerm("QN").getNet()
        if serial.getNet() is None or serial.getNet().getName() != net.getName():
            serial.disconnect()
            serial.connect(net)
    if new[-1].getName() != old[-1].getName():
        pin = output_pin(index, old[-1])
        pin.disconnect()
        pin.connect(new[-1].findITerm("QN").getNet())


def first_stage_in(chain):
    for position, inst in enumerate(chain[1:-3], start=1):
        if "meta_q" in inst.getName():
            return position
    return None


chains = [chain_of(index) for index in range(9)]

# ---------------------------------------------------------------- cases

if rule == "chain_ends":
    # A synchronizer pair moves to the end of its chain.
    index = next(index for index, chain in enumerate(chains) if first_stage_in(chain) is not None)
    chain = chains[index]
    position = first_stage_in(chain)
    pair = chain[position:position + 2]
    changed = chain[:position] + chain[position + 2:] + pair
    restitch(index, chain, changed)
    print(f"Chain {index} ends at {pair[1].getName()}")

elif rule == "chain_synchronizers":
    # A synchronizer's second stage changes places with the flip-flop after it.
    index = next(index for index, chain in enumerate(chains) if first_stage_in(chain) is not None)
    chain = chains[index]
    position = first_stage_in(chain)
    changed = chain[:position + 1] + [chain[position + 2], chain[position + 1]] + chain[position + 3:]
    restitch(index, chain, changed)
    print(f"Chain {index}: {chain[position].getName()} is followed by {chain[position + 2].getName()}")

elif rule == "hclk_chain":
    # One hclk flip-flop from the middle of its chain moves into chain 7,
    # which breaks that chain's clock too.
    hclk = chains[8]
    position = len(hclk) // 2
    while "meta_q" in hclk[position - 1].getName() or "meta_q" in hclk[position].getName():
        position += 1
    moved = hclk[position]
    restitch(8, hclk, hclk[:position] + hclk[position + 1:])
    restitch(7, chains[7], chains[7][:1] + [moved] + chains[7][1:])
    print(f"{moved.getName()} moved into chain 7")

elif rule == "clk_chain_lengths":
    # Forty flip-flops from the middle of chain 1 move into chain 2.
    first, second = chains[1], chains[2]
    start = len(first) // 2
    while "meta_q" in first[start - 1].getName():
        start += 1
    end = start + 40
    while "meta_q" in first[end - 1].getName():
        end += 1
    moved = first[start:end]
    restitch(1, first, first[:start] + first[end:])
    restitch(2, second, second[:1] + moved + second[1:])
    print(f"{len(moved)} flip-flops moved from chain 1 into chain 2")

else:
    sys.exit(f"break_chain_rule.py: no case for {rule}")

design.writeDb(target)
