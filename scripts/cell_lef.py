import re
import sys

# The first SET_B port of sdfstp_1, _2 and _4 is an li1 shape whose contact to the met1 port is
# drawn in the cell layout but missing from the LEF. The router put its own contact beside it,
# and the two merged into an mcon longer than ct.1_b allows (run release-1.1b). In this copy the
# port becomes an obstruction with that contact, so the router reaches SET_B on met1 or at the
# second port.

CELLS = {"sky130_fd_sc_hd__sdfstp_1", "sky130_fd_sc_hd__sdfstp_2", "sky130_fd_sc_hd__sdfstp_4"}
PORT_SHAPE = "RECT 6.640000 1.445000 7.065000 1.765000 ;"
HIDDEN_CONTACT = "RECT 6.640000 1.445000 6.810000 1.615000 ;"

lines = open(sys.argv[1]).read().split("\n")
out = []
macro = None
pin = None
changed = set()
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r"MACRO (\S+)", line)
    if match:
        macro = match.group(1)
    match = re.match(r"\s*PIN (\S+)", line)
    if match:
        pin = match.group(1)
    if macro in CELLS and pin == "SET_B" and line.strip() == "PORT" \
            and lines[index + 1].strip() == "LAYER li1 ;" and lines[index + 2].strip() == PORT_SHAPE \
            and lines[index + 3].strip() == "END":
        changed.add(macro)
        index += 4
        continue
    out.append(line)
    if macro in changed and line.strip() == "OBS":
        out.append("    LAYER li1 ;")
        out.append("      " + PORT_SHAPE)
        out.append("    LAYER mcon ;")
        out.append("      " + HIDDEN_CONTACT)
    if macro and line.strip() == "END " + macro:
        macro = None
        pin = None
    index += 1

if changed != CELLS:
    sys.exit("cell_lef: SET_B port not found in %s" % ", ".join(sorted(CELLS - changed)))
sys.stdout.write("\n".join(out))
