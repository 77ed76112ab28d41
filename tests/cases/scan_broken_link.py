# Scan netlist with one broken link

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Tie the scan input of one flip-flop low, in the middle of some chain
links = [match for match in re.finditer(r"\.SCD\(([^()]+)\)", text) if "scan_in" not in match.group(1)]
if len(links) < 1000:
    sys.exit(f"scan_broken_link: only {len(links)} scan links in {source}")
link = links[1000]
instance = text.rfind("sg13g2_sdf", 0, link.start())
name = text[instance:link.start()].split()[1]
open(target, "w").write(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])
print(f"scan_broken_link: {name} takes 1'b0 in place of {link.group(1).strip()} in {target}")
