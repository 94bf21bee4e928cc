# Routed clock crossings against the crossing table
import pathlib
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: crossing_report.py pnr.log")
log = sys.argv[1]
table = pathlib.Path(__file__).with_name("crossings.tsv")


# Read the allowed crossings
def clean(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


allowed = {}
for line in table.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    source, destination, bound, meaning = line.split("\t")
    allowed[(source, destination)] = (float(bound), meaning)

# Take the routed cross-domain delays, the last report in the log
text = pathlib.Path(log).read_text()
if "Routing complete" not in text:
    sys.exit("crossing report: FAIL, %s has no finished routing" % log)
routed = text[text.rindex("Routing complete"):]
delays = {}
endpoint = r"(<async>|(?:posedge|negedge) +\S+?)"
for line in routed.splitlines():
    if "Max delay" not in line:
        continue
    match = re.search(r"Max delay +%s +-> +%s *: +([0-9.]+) ns" % (endpoint, endpoint), line)
    if not match:
        sys.exit("crossing report: FAIL, unparsed line: %s" % line.strip())
    source, destination = (" ".join(clean(word) for word in side.split()) for side in match.group(1, 2))
    delays[(source, destination)] = float(match.group(3))
if not delays:
    sys.exit("crossing report: FAIL, no cross-domain delays after routing in %s" % log)

# Compare each crossing with its bound
failures = 0
print("| Source | Destination | Routed (ns) | Bound (ns) | Result |")
print("|---|---|---|---|---|")
for pair, delay in sorted(delays.items()):
    if pair not in allowed:
        print("| %s | %s | %.2f | | not in the crossing table |" % (pair[0], pair[1], delay))
        failures += 1
        continue
    bound = allowed[pair][0]
    verdict = "within" if delay <= bound else "over"
    failures += verdict == "over"
    print("| %s | %s | %.2f | %.1f | %s |" % (pair[0], pair[1], delay, bound, verdict))
for pair in sorted(set(allowed) - set(delays)):
    print("| %s | %s | not reported | %.1f | no path |" % (pair[0], pair[1], allowed[pair][0]))
print("Not timed by the router: writes into distributed RAM read asynchronously in another clock "
      "(the side checks' verdict memories and the output buffer); their bounds rest on the tag checks.")
if failures:
    print("crossing report: FAIL, %d crossings unlisted or over their bound" % failures)
    sys.exit(1)
print("crossing report: PASS")
