# Device utilization check of a nextpnr log
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: utilization.py nextpnr.log")
text = open(sys.argv[1]).read()

# Take the last utilization report in the log
if "Device utilisation" not in text:
    sys.exit("utilization: FAIL, no utilization report in %s" % sys.argv[1])
section = text[text.rindex("Device utilisation"):].splitlines()[1:]
rows = []
for line in section:
    body = line.removeprefix("Info:").strip()
    if not body:
        break
    match = re.fullmatch(r"(\S+): +(\d+)/ *(\d+) +(\d+)%", body)
    if not match:
        sys.exit("utilization: FAIL, unparsed line: %s" % line.strip())
    rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
if not rows:
    sys.exit("utilization: FAIL, the utilization report is empty")

# Fail on any resource that the design uses beyond the device
over = [name for name, used, available in rows if used > available]
for name, used, available in rows:
    if used:
        print("%-16s %7d / %7d  %5.1f%%" % (name, used, available, 100.0 * used / available))
if over:
    print("utilization: FAIL, over the device: %s" % ", ".join(over))
    sys.exit(1)
print("utilization: PASS, every resource fits the device")
