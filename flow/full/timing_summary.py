# Timing summary of the whole-design runs
import re
import sys

TARGETS = {
    "clk_proc": 120.237,
    "clk_word": 80.158,
    "clk_eth": 125.0,
    "rgmii_rxc": 125.0,
    "clk_crossing_pll": 40.079,
    "clk_crossing": 40.079,
}

build = sys.argv[1]
seeds = sys.argv[2:]
if not seeds:
    sys.exit("timing summary: no seeds given")


# Read the clocks of the last timing report in a log
def read_log(path):
    text = open(path).read()
    found = {}
    for line in text.splitlines():
        match = re.search(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
        if match:
            name = match.group(1).replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
            found[name] = (float(match.group(2)), match.group(3), float(match.group(4)))
    hold = [int(value) for value in re.findall(r"(\d+) Hold/min time violations", text)]
    routed = "Routing complete" in text or "Router2 time" in text or "Router1 time" in text
    usage = {}
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        match = re.search(r"%s:\s+(\d+)/\s*(\d+)\s+(\d+)%%" % kind, text)
        if match:
            usage[kind] = "%s (%s%%)" % (match.group(1), match.group(3))
    return found, hold, routed, usage


# Check every seed and print a table
print("| Seed | Status | Routed | Hold violations | " + " | ".join(TARGETS) + " |")
print("|---" * (4 + len(TARGETS)) + "|")
passing = []
for seed in seeds:
    log = "%s/pnr_seed%s.log" % (build, seed)
    status_file = "%s/pnr_seed%s.status" % (build, seed)
    try:
        status = open(status_file).read().strip()
        clocks, hold, routed, usage = read_log(log)
    except OSError as error:
        print("| %s | missing %s | | | %s |" % (seed, error.filename, " | ".join("" for _ in TARGETS)))
        continue
    cells = []
    met = routed and status == "0" and not hold
    for name, target in TARGETS.items():
        if name not in clocks:
            cells.append("not reported")
            met = False
            continue
        fmax, verdict, _ = clocks[name]
        cells.append("%.1f %s" % (fmax, verdict))
        if verdict != "PASS" or fmax < target:
            met = False
    # Name no hold figure for a run that did not route, since nextpnr checks hold only after routing
    held = str(hold[-1]) if hold else "0" if routed else "not checked"
    print("| %s | exit %s | %s | %s | %s |" % (seed, status, "yes" if routed else "no", held, " | ".join(cells)))
    print("  utilization: " + ", ".join("%s %s" % item for item in usage.items()), file=sys.stderr)
    if met:
        passing.append(seed)

# Pass on the committed seed and at least one other
committed = seeds[0]
if committed in passing and len(passing) >= 2:
    print("pnr: PASS, every clock met with hold on seeds %s" % " ".join(passing))
    sys.exit(0)
print("pnr: FAIL, seeds meeting every clock with hold: %s" % (" ".join(passing) or "none"))
sys.exit(1)
