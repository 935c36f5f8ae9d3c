import argparse
import re
import sys
from pathlib import Path

import timing_session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells at the corner")
    parser.add_argument("--corner", default="SS", help="name of the corner in file names and messages")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--insertion", type=float, default=590.0, help="largest insertion delay, ps")
    parser.add_argument("--skew", type=float, default=100.0, help="largest skew across the block, ps")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAULT {text}")

    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        files = [arguments.top_netlist, arguments.tile_netlist, arguments.top_spef, arguments.tile_spef,
                 arguments.sdc] + arguments.liberty
        timing_session.require_files(files)
        arrivals_table = work / f"arrivals_{arguments.corner}.tsv"
        timing_session.run("checks/clock_arrivals.tcl", {
            "TIMING_VIEW": "flat", "TIMING_LIBERTY": " ".join(arguments.liberty),
            "TIMING_TOP_NETLIST": arguments.top_netlist, "TIMING_TILE_NETLIST": arguments.tile_netlist,
            "TIMING_TOP_SPEF": arguments.top_spef, "TIMING_TILE_SPEF": arguments.tile_spef,
            "TIMING_TILE_LIBERTY": "", "TIMING_SDC": arguments.sdc, "TIMING_OUT": str(arrivals_table)},
            work / f"arrivals_{arguments.corner}.log")
        rows = timing_session.read_rows(arrivals_table, ("port", "tile", "register", "gate", "unannotated"))
        if rows["unannotated"]:
            fault(f"{len(rows['unannotated'])} loaded nets without parasitics, such as the net of "
                  f"{rows['unannotated'][0][0]}")
        if len(rows["port"]) != 1 or not rows["register"]:
            raise RuntimeError(f"{arrivals_table} lacks the port or the registers")
        port_early, port_late = (float(value) for value in rows["port"][0][1:])
        print(f"clk port: arrival {port_early:.1f} to {port_late:.1f} ps, taken off every figure below "
              f"(the delay of its driving cell stays in)")

        # Arrivals from the port: early and late with the derates, and nominal as their mean
        groups = {}
        every = []
        for kind in ("register", "gate"):
            for name, early, late in rows[kind]:
                early = float(early) - port_early
                late = float(late) - port_late
                match = re.match(r"(u_tile_\d_\d)/", name)
                group = match.group(1) if match else "top"
                groups.setdefault((group, kind), []).append((early, late))
                every.append((kind, name, early, late))

        # INSERTION DELAY
        kind, name, _, latest = max(every, key=lambda sink: sink[3])
        print(f"insertion delay: {latest:.1f} ps late at {name}, {len(every)} sinks, limit {arguments.insertion:g} ps")
        over = [sink for sink in every if sink[3] > arguments.insertion]
        if over:
            fault(f"{len(over)} sinks arrive later than {arguments.insertion:g} ps, the latest {name} "
                  f"at {latest:.1f} ps")

        # SKEW
        # Skew is the spread of nominal register arrivals. Clock gates lead their registers by a gate delay on
        # purpose and are left out of it.
        registers = [(name, (early + late) / 2, early, late) for kind, name, early, late in every if kind == "register"]
        first = min(registers, key=lambda sink: sink[1])
        last = max(registers, key=lambda sink: sink[1])
        skew = last[1] - first[1]
        derated = max(sink[3] for sink in registers) - min(sink[2] for sink in registers)
        print(f"skew: {skew:.1f} ps over {len(registers)} registers, from {first[0]} at {first[1]:.1f} "
              f"to {last[0]} at {last[1]:.1f} ps, limit {arguments.skew:g} ps")
        print(f"skew with derates (latest late less earliest early): {derated:.1f} ps, not judged")
        if skew > arguments.skew:
            fault(f"skew {skew:.1f} ps over {arguments.skew:g} ps")

        # ARRIVAL BY TILE
        print("nominal arrival by group, ps:")
        print(f"{'group':<11} {'registers':>9} {'first':>7} {'mean':>7} {'last':>7} {'gates':>6} {'first':>7} "
              f"{'last':>7}")
        for group in sorted({group for group, _ in groups}, key=lambda name: (name == "top", name)):
            nominal = [(early + late) / 2 for early, late in groups.get((group, "register"), [])]
            gates = [(early + late) / 2 for early, late in groups.get((group, "gate"), [])]
            if not nominal:
                fault(f"{group} has no register clocked by clk")
                continue
            gate_text = f"{len(gates):6d} {min(gates):7.1f} {max(gates):7.1f}" if gates else f"{0:6d}"
            print(f"{group:<11} {len(nominal):9d} {min(nominal):7.1f} {sum(nominal) / len(nominal):7.1f} "
                  f"{max(nominal):7.1f} {gate_text}")
        present = {group for group, _ in groups}
        if len(present - {"top"}) != 16 or "top" not in present:
            fault(f"sinks found in {len(present - {'top'})} tiles and {'the' if 'top' in present else 'no'} top")
    except Exception as error:
        fault(f"check could not run: {type(error).__name__}: {error}")

    if faults:
        print(f"block clock: FAIL ({len(faults)} fault{'s' if len(faults) > 1 else ''})")
        sys.exit(1)
    print("block clock: PASS")


main()
