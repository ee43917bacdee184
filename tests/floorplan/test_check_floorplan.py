#!/usr/bin/env python3
"""Floorplan check against small made-up layouts"""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py")

CONFIG = """export PORT_UTILIZATION = 0.60
export MAX_ROUTING_LAYER = M6
"""


def port_def(south_pin_edge="south", cut_link=False):
    # Two scan flip-flops on chain 0, a framer pin and a macro pin
    fr_y = 0 if south_pin_edge == "south" else 20000
    link = "( f0 QN ) ( f1 SI )" if not cut_link else "( f0 QN )"
    return f"""VERSION 5.8 ;
DESIGN scp_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 20000 ) ;
COMPONENTS 4 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - g0 NAND2x1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - g1 NAND2x1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
END COMPONENTS
PINS 4 ;
    - fr_in_valid + NET fr_in_valid + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 1000 {fr_y} ) N ;
    - stg_wen + NET stg_wen + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 18 ) + PLACED ( 1000 20000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 500 20000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 600 20000 ) S ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
    - n0 {link} ;
    - scan_out[0] ( f1 QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
"""


def run(def_text, chains=1):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "port.def")
        config = os.path.join(folder, "config.mk")
        with open(path, "w") as handle:
            handle.write(def_text)
        with open(config, "w") as handle:
            handle.write(CONFIG)
        result = subprocess.run([sys.executable, SCRIPT, "--level", "port", "--def", path, "--config", config,
                                 "--scan", "--chains", str(chains)], capture_output=True, text=True)
        return result.returncode, result.stdout


def main():
    cases = [
        ("framer pin on the south edge", port_def(), "PASS  framer pins south", True),
        ("framer pin on the north edge", port_def(south_pin_edge="north"), "FAIL  framer pins south", True),
        ("chain 0 whole", port_def(), "PASS  chain 0: 2 scan flip-flops", True),
        ("chain 0 cut after its first flip-flop", port_def(cut_link=True), "FAIL  chain 0", True),
    ]
    passed = failed = 0
    for name, text, expected, _ in cases:
        code, output = run(text)
        ok = expected in output
        print(f"{'PASS' if ok else 'FAIL'}  {name}: expects '{expected}'")
        if not ok:
            print(output)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
