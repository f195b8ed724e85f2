"""Writes a copy of the tile netlist with one scan chain damaged, for the scan
shift simulation to fail on. With "cut" the middle flip-flop of the chain gets
an open scan input; with "bypass" the next flip-flop takes the middle one's
scan input, so the chain is one shorter and the middle flip-flop is on none.
"spare" is the bypass with the flip-flop left out renamed as a spare cell,
which its wiring still shows it is not.

    verif_scan_cut.py cut|bypass|spare CHAIN TRACE.json NETLIST.v OUT.v
"""

import json
import re
import sys
from pathlib import Path

mode, chain, trace, source, out = sys.argv[1], int(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4]), Path(sys.argv[5])
cells = json.loads(trace.read_text())["tile"]["chains"][f"scan_in[{chain}]"]["cells"]
middle = len(cells) // 2
SPARE_NAME = "spare_999_999_SDFHx1"
text = source.read_text()


def scan_input(name):
    """Span and net of the SI connection of one instance."""
    start = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if start is None:
        sys.exit(f"{source}: instance {name} not found")
    found = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end())
    return found.span(1), found.group(1)


(begin, end), net = scan_input(cells[middle])
if mode == "cut":
    text = text[:begin] + "scan_cut_open" + text[end:]
    print(f"fault: chain {chain} cut at {cells[middle]} (flip-flop {middle + 1} of {len(cells)}), its SI left open")
elif mode == "bypass":
    (begin, end), _ = scan_input(cells[middle + 1])
    text = text[:begin] + net + text[end:]
    print(f"fault: chain {chain} bypasses {cells[middle]} (flip-flop {middle + 1} of {len(cells)})")
elif mode == "spare":
    (begin, end), _ = scan_input(cells[middle + 1])
    text = text[:begin] + net + text[end:]
    start = re.search(r"\s" + re.escape(cells[middle]) + r"\s+\(", text)
    text = text[:start.start() + 1] + f"{SPARE_NAME} (" + text[start.end():]
    print(f"fault: chain {chain} bypasses {cells[middle]} (flip-flop {middle + 1} of {len(cells)}), "
          f"renamed {SPARE_NAME}")
else:
    sys.exit(f"unknown mode {mode}")
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text)
