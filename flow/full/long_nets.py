# Long nets of a placed design, for a nextpnr --pre-route script
# nextpnr names no critical path before routing, so this lists the nets whose driver and farthest user
# lie furthest apart on the die, and sums them by the pair of top-level units they join. The report goes
# to the file named by the LONG_NETS_REPORT environment variable. With LONG_NETS_STOP set, nextpnr ends
# after the report instead of routing, since it runs no pre-route script when it is told not to route.
import os

report = os.environ.get("LONG_NETS_REPORT", "long_nets.txt")


def unit_of(name):
    head = name.split(".")[0]
    return head if head else name


rows = []
pairs = {}
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.bel is None or len(net.users) == 0 or driver.type == "DCCA":
        continue
    here = ctx.getBelLocation(driver.bel)
    farthest = None
    reach = -1
    for user in net.users:
        if user.cell is None or user.cell.bel is None:
            continue
        there = ctx.getBelLocation(user.cell.bel)
        span = abs(there.x - here.x) + abs(there.y - here.y)
        if span > reach:
            reach = span
            farthest = user.cell.name
    if farthest is None:
        continue
    rows.append((reach, len(net.users), name, driver.name, farthest, driver.type))
    key = (unit_of(driver.name), unit_of(farthest))
    count, longest, total = pairs.get(key, (0, 0, 0))
    pairs[key] = (count + (1 if reach >= 40 else 0), max(longest, reach), total + 1)

rows.sort(reverse=True)
with open(report, "w") as out:
    out.write("# nets by the span from driver to farthest user (tiles, Manhattan)\n")
    out.write("# span fanout net driver farthest_user driver_type\n")
    for reach, fanout, net, driver, farthest, kind in rows[:400]:
        out.write(f"{reach}\t{fanout}\t{net}\t{driver}\t{farthest}\t{kind}\n")
    out.write("\n# unit pairs: nets spanning 40 tiles or more, longest span, nets\n")
    for (source, sink), (count, longest, total) in sorted(pairs.items(), key=lambda item: -item[1][0]):
        if count:
            out.write(f"{source}\t{sink}\t{count}\t{longest}\t{total}\n")
print(f"long_nets: {len(rows)} nets written to {report}")
if os.environ.get("LONG_NETS_STOP"):
    os._exit(0)
