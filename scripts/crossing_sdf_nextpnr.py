# Routed design check before its SDF is written
# Runs inside nextpnr-ecp5 (--run on a routed JSON, with --sdf). The SDF is
# only written when this script returns, and nextpnr gives an unrouted net an
# estimated delay there, so every net that drives a load must be routed.
import time

start = time.time()
routed = 0
unrouted = []
for name, net in ctx.nets:
    if net.driver.cell is None or len(net.users) == 0:
        continue
    if len(net.wires) == 0:
        unrouted.append(name)
    else:
        routed += 1

print(f"crossing_sdf: {routed} nets routed, {len(unrouted)} unrouted in {time.time() - start:.1f} s")
for name in unrouted[:10]:
    print(f"crossing_sdf: unrouted net {name}")
if unrouted:
    raise RuntimeError(f"{len(unrouted)} nets are not routed, so their delays would be estimates")
