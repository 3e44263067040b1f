# ==============================================================================
# untie_spare.py: placed DEF with one spare input taken off its tie net
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"(\n\s+- spare_00_low [^;]*?)\( spare_00_nand2_0 A \)")
changed, count = pattern.subn(r"\1", text, count=1)
if count != 1:
    sys.exit("untie_spare: no pin spare_00_nand2_0 A on spare_00_low")
open(target, "w").write(changed)
