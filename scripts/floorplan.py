# Tap strips along the left and right edges
# Runs inside nextpnr-ecp5 (--pre-place). Taps 0 to 3 go left, 4 to 7 right.
import os
import re

LEFT = (0, 0, int(os.environ.get("LEFT_STRIP_LAST_X", "22")), 95)
RIGHT = (int(os.environ.get("RIGHT_STRIP_FIRST_X", "104")), 0, 126, 95)

ctx.createRectangularRegion("tap_strip_left", *LEFT)
ctx.createRectangularRegion("tap_strip_right", *RIGHT)

pattern = re.compile(r"^\\?taps\[(\d)\]\.")


def region_of(name):
    match = pattern.match(name)
    if not match:
        return None
    return "tap_strip_left" if int(match.group(1)) < 4 else "tap_strip_right"


def is_carry(cell):
    return cell.type == "TRELLIS_COMB" and "MODE" in cell.params and \
        str(cell.params["MODE"]).strip('"') == "CCU2"


def port_net(cell, wanted):
    for key, port in cell.ports:
        if key == wanted:
            return port.net
    return None


# collect the carry chains, which the packer places as one cluster each
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

chains = []
for name, cell in cells.items():
    if not is_carry(cell) or port_net(cell, "FCI") is not None:
        continue
    chain = [name]
    current = cell
    while True:
        carry_out = port_net(current, "FCO")
        if carry_out is None or len(carry_out.users) == 0:
            break
        following = None
        for user in carry_out.users:
            following = user.cell
        if following is None or following.name in chain:
            break
        chain.append(following.name)
        current = following
    chains.append(chain)

# A chain follows the tap of any of its cells, so that the packer's own
# start and end cells of a tap's counter land in the same strip.
region = {}
for name in cells:
    found = region_of(name)
    if found:
        region[name] = found
for chain in chains:
    found = None
    for name in chain:
        found = found or region_of(name)
    for name in chain:
        if found:
            region[name] = found
        else:
            region.pop(name, None)

def connected(cell):
    for key, port in cell.ports:
        if port.net is not None:
            return True
    return False


counts = {"tap_strip_left": 0, "tap_strip_right": 0}
unconnected = 0
for name, strip in region.items():
    # cells left without a connection by the packer need no place in a strip
    if not connected(cells[name]):
        unconnected += 1
        continue
    # Only the FIFO block RAMs are constrained. The packer clusters carry
    # chains, logic cells and flops, and a cluster whose cells are constrained
    # unevenly can have no legal place, so the tap logic is left to follow its
    # block RAMs and its pads.
    if cells[name].type != "DP16KD":
        continue
    if cells[name].type == "TRELLIS_RAMW" or (cells[name].type == "TRELLIS_COMB" and "MODE" in cells[name].params
                                             and str(cells[name].params["MODE"]).strip('"') == "DPRAM"):
        continue
    ctx.constrainCellToRegion(name, strip)
    counts[strip] += 1


def clock_name(cell):
    net = port_net(cell, "CLK")
    return net.name.replace("$glbnet$", "") if net is not None else None


def driver(cell, wanted):
    net = port_net(cell, wanted)
    if net is None or net.driver is None:
        return None
    return net.driver.cell


def bypass_flop(cell):
    return cell.type == "TRELLIS_FF" and port_net(cell, "DI") is None and port_net(cell, "M") is not None


# Receive flops of each tap in its strip, when FLOORPLAN_TAP_FLOPS=1. Only
# flops loaded through their M input are taken, because a flop on DI shares
# its slice with the LUT or carry cell that drives it. First synchronizer
# stages and flops fed by an I/O cell are left free, so that the crossing
# from the time base and the capture cells keep their own placement.
tap_flops = {"tap_strip_left": 0, "tap_strip_right": 0}
if os.environ.get("FLOORPLAN_TAP_FLOPS") == "1":
    for name, cell in cells.items():
        match = pattern.match(name)
        if not match or not bypass_flop(cell) or clock_name(cell) != f"rx_clk[{match.group(1)}]":
            continue
        source = driver(cell, "M")
        if source is None or source.type in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
            continue
        if source.type == "TRELLIS_FF" and clock_name(source) != clock_name(cell):
            continue
        strip = region_of(name)
        ctx.constrainCellToRegion(name, strip)
        tap_flops[strip] += 1
    if tap_flops["tap_strip_left"] == 0 or tap_flops["tap_strip_right"] == 0:
        raise RuntimeError("floorplan: FLOORPLAN_TAP_FLOPS matched no receive flop on one side")

# Register stages of the book engines beside their engines, when
# FLOORPLAN_BOOK_STAGES=1. Each box covers the middle 90% of its engine's cells
# by scripts/floorplan_figures.py on the four seeds of runs/pnr-09-four-seeds.
STAGES = {
    "bid_stage": ((44, 8, 66, 35), re.compile(r"^\\?bid_creg_stage\.")),
    "ask_stage": ((62, 9, 81, 35), re.compile(r"^\\?ask_creg_stage\.")),
}
stage_flops = {region: 0 for region in STAGES}
if os.environ.get("FLOORPLAN_BOOK_STAGES") == "1":
    for region, (box, stage) in STAGES.items():
        ctx.createRectangularRegion(region, *box)
        for name, cell in cells.items():
            if stage.match(name) and bypass_flop(cell):
                ctx.constrainCellToRegion(name, region)
                stage_flops[region] += 1
        if stage_flops[region] == 0:
            raise RuntimeError(f"floorplan: FLOORPLAN_BOOK_STAGES matched no flop for {region}")

# The registered PPS and 10 MHz edges in the middle of the time base. Left
# free, each follows its synchronizer to the pads and routes up to 3.5 ns to
# the loop. The box holds the middle half of the time base's cells on every
# seed of runs/pnr-19-pps-edge. Each edge flop takes the logic cell on its
# data input along, since the two share a slice. Synthesis names each flop
# after the register, which keep holds.
EDGE_BOX = (46, 37, 62, 55)
edge_cell = re.compile(r"^\\?(.*\.)?time_base\.(pps|ref)_rise_TRELLIS_FF_Q$")
ctx.createRectangularRegion("time_base_edges", *EDGE_BOX)
edge_flops = 0
for name, flop in cells.items():
    if not edge_cell.match(name):
        continue
    if flop.type != "TRELLIS_FF":
        raise RuntimeError(f"floorplan: {name} is a {flop.type}, not a flop")
    ctx.constrainCellToRegion(name, "time_base_edges")
    source = driver(flop, "DI")
    if source is not None and source.type == "TRELLIS_COMB":
        ctx.constrainCellToRegion(source.name, "time_base_edges")
    edge_flops += 1
if edge_flops != 2:
    raise RuntimeError(f"floorplan: found {edge_flops} of the time base's two edge flops")

report = os.environ.get("FLOORPLAN_REPORT")
text = (f"tap_strip_left x {LEFT[0]}..{LEFT[2]}: {counts['tap_strip_left']} cells\n"
        f"tap_strip_right x {RIGHT[0]}..{RIGHT[2]}: {counts['tap_strip_right']} cells\n"
        f"carry chains: {len(chains)}, unconnected cells left free: {unconnected}\n"
        f"receive flops in the strips: {tap_flops['tap_strip_left']} left, {tap_flops['tap_strip_right']} right\n"
        f"register stage flops: {stage_flops['bid_stage']} bid, {stage_flops['ask_stage']} ask\n"
        f"time base edge flops in x {EDGE_BOX[0]}..{EDGE_BOX[2]}, y {EDGE_BOX[1]}..{EDGE_BOX[3]}: {edge_flops}\n")
print("floorplan: " + text.replace("\n", "; "))
if report:
    with open(report, "w") as handle:
        handle.write(text)
if counts["tap_strip_left"] == 0 or counts["tap_strip_right"] == 0:
    raise RuntimeError("floorplan: no tap cells matched, the strips would be empty")
