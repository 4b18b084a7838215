#!/bin/bash
# Break a copy of the hand-off views in three ways that the view check must report:
# fbin_data[5] moves from M5 to M4 in the LEF, the LEF's outline loses 4.616 um of width, and the SS model's setup
# time of llr_credit grows by 20 ps.
set -euo pipefail
views=${1:?usage: break_views.sh VIEWS_DIR}
python3 - "$views" <<'PY'
import re, sys
views = sys.argv[1]
path = views + "/fde_rx.lef"
text = open(path).read()
block = re.search(r"  PIN fbin_data\[5\]\n.*?  END fbin_data\[5\]\n", text, re.S)
if not block or "LAYER M5 ;" not in block.group(0):
    sys.exit("no M5 pin fbin_data[5] in " + path)
text = text.replace(block.group(0), block.group(0).replace("LAYER M5 ;", "LAYER M4 ;"))
if "SIZE 194.616 BY 122.31 ;" not in text:
    sys.exit("no SIZE line to narrow in " + path)
text = text.replace("SIZE 194.616 BY 122.31 ;", "SIZE 190 BY 122.31 ;")
open(path, "w").write(text)

path = views + "/fde_rx_SS.lib"
lines = open(path).read().split("\n")
start = lines.index('    pin("llr_credit") {')
setup = next(i for i in range(start, len(lines)) if "timing_type : setup_rising;" in lines[i])
changed = 0
for i in range(setup + 1, len(lines)):
    if "timing()" in lines[i] or "pin(" in lines[i]:
        break
    if '"' in lines[i] and re.search(r"\d", lines[i]):
        lines[i] = re.sub(r"-?\d+(\.\d+)?", lambda m: "%g" % (float(m.group(0)) + 20.0), lines[i])
        changed += 1
if changed != 16:
    sys.exit("expected 16 table rows in the setup arc of llr_credit, found %d" % changed)
open(path, "w").write("\n".join(lines))
print("Broke fbin_data[5], the LEF outline and the setup of llr_credit")
PY
