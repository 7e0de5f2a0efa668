import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# FLOP WITHOUT ITS REGISTER NAME
text, count = re.subn(r"\\u_result/room\$_DFF_PN1_ ", r"\\u_result/roomy$_DFF_PN1_ ", text, count=1)
if count != 1:
    sys.exit(f"{source}: no flop u_result/room")

# PASS-THROUGH FLOP ON THE CORE CLOCK
core = re.search(r"\\u_sequencer/map_code_ready\$\w+ \s*\([^;]*?\.CLK\(\s*([^)\s]+)\s*\)", text)
stage = re.search(r"\\u_passthru/stage\[7\]\$\w+ \s*\([^;]*?\.CLK\(\s*([^)\s]+)\s*\)", text)
if core is None or stage is None:
    sys.exit(f"{source}: no clock pin of u_sequencer/map_code_ready or u_passthru/stage[7]")
text = text[:stage.start(1)] + core.group(1) + text[stage.end(1):]

open(target, "w").write(text)
