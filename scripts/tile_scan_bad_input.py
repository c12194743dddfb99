#!/usr/bin/env python3
# Tile scan trace bad input

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
EXPECTED = ["scan/block_chains", "scan/chains", "scan/coverage", "scan/inputs"]


# Damage a copy of the database, inside openroad
def damage(source, target):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    # Feed chain 0's scan_en gate from the gate's own data input
    port_net = block.findBTerm("scan_out[0]").getNet()
    gate = None
    net = port_net
    for _ in range(8):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("AND2x"):
            gate = inst
            break
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    if gate is None:
        raise SystemExit("bad input: no AND gate found behind scan_out[0]")
    data = gate.findITerm("B").getNet()
    enable = gate.findITerm("A")
    enable.disconnect()
    enable.connect(data)
    print(f"bad input: {gate.getName()}/A moved from scan_en to {data.getName()}", flush=True)

    # Give one scan hop of the top's chains a second load
    def hop(inst):
        net = inst.findITerm("SI").getNet()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
        return net if driver and driver.getInst().getMaster().getName().startswith("SDFH") else None

    hops = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH") and hop(inst) is not None:
            hops.append(inst)
            if len(hops) == 2:
                break
    if len(hops) < 2:
        raise SystemExit("bad input: found no two direct scan hops")
    scan_input = hops[1].findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(hop(hops[0]))
    print(f"bad input: {hops[1].getName()}/SI moved onto the scan net of {hops[0].getName()}", flush=True)

    # Let scan_in[1] also reach a flop's data input
    scan_net = block.findBTerm("scan_in[1]").getNet()
    flop = next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("SDFH") and inst not in hops)
    data_input = flop.findITerm("D")
    data_input.disconnect()
    data_input.connect(scan_net)
    print(f"bad input: {flop.getName()}/D moved onto {scan_net.getName()}", flush=True)
    odb.write_db(db, target)


def main():
    parser = argparse.ArgumentParser(description="Show the tile's scan trace failing on a damaged copy of a placed database.")
    parser.add_argument("--odb", help="placed tile database")
    parser.add_argument("--damage", nargs=2, help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.damage:
        damage(*args.damage)
        return 0
    if not args.odb or not Path(args.odb).is_file():
        print(f"bad input: FAIL, there is no database {args.odb}")
        return 1

    with tempfile.TemporaryDirectory() as scratch:
        # Write the damaged copy
        target = str(Path(scratch) / "damaged.odb")
        print(f"bad input: damaging a copy of {args.odb}", flush=True)
        done = subprocess.run(["openroad", "-no_splash", "-exit", "-python", str(Path(__file__).resolve()),
                               "--damage", args.odb, target], capture_output=True, text=True, timeout=900)
        print("\n".join(line for line in done.stdout.splitlines() if line.startswith("bad input")), flush=True)
        if done.returncode != 0 or not Path(target).is_file():
            print(done.stdout[-2000:] + done.stderr[-2000:])
            print("bad input: FAIL, the copy could not be damaged")
            return 1

        # Run the check on it
        print("bad input: running the floorplan check on the copy", flush=True)
        done = subprocess.run([sys.executable, str(CHECK), "--level", "tile", "--odb", target],
                              capture_output=True, text=True, timeout=1800)

    results = {name: status for status, name in re.findall(r"^(PASS|FAIL|OPEN|SKIP)\s+(\S+):", done.stdout, re.M)}
    missed = [name for name in EXPECTED if results.get(name) != "FAIL"]
    for name in EXPECTED:
        print(f"bad input: {name} {results.get(name, 'not reported')}")
    if missed or done.returncode == 0:
        print(f"bad input: FAIL, not caught: {', '.join(missed) or 'the check passed'}")
        return 1
    print("bad input: caught, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
