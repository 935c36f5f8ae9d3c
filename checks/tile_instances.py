import argparse
import re
import sys
from pathlib import Path

import timing_session

# Bundle of each output pin: (edge of the output, axis that must match its input)
EDGES = {"a": ("east", 1), "scan": ("east", 1), "b": ("south", 0), "d": ("south", 0), "c": ("north", 0)}
# Neighbour that receives each bundle's output: (row step, column step)
NEIGHBOURS = {"east": (0, 1), "south": (1, 0), "north": (-1, 0)}
SHOWN = 10


def bundle(pin):
    return pin.split("_")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells at the slow corner")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the top's final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and tile LEF")
    parser.add_argument("--window", nargs=2, type=float, default=(220.0, 300.0), help="latency window, ps")
    parser.add_argument("--spread", type=float, default=80.0, help="largest spread inside a tile, ps")
    parser.add_argument("--track", type=float, default=0.048, help="largest pin offset, um")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAULT {text}")

    def faults_of(kind, found):
        for text in found[:SHOWN]:
            fault(text)
        if len(found) > SHOWN:
            fault(f"{len(found) - SHOWN} more {kind}")

    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)

        # PINS AS PLACED
        timing_session.require_files([arguments.layout] + arguments.lef)
        pins_table = work / "pins.tsv"
        timing_session.run("checks/tile_pins.tcl", {"PINS_LEF": " ".join(arguments.lef), "PINS_DEF": arguments.layout,
                                                     "PINS_OUT": str(pins_table)}, work / "pins.log")
        rows = timing_session.read_rows(pins_table, ("units", "tile", "pin"))
        units = int(rows["units"][0][0])
        track = round(arguments.track * units)
        placed = {name: (orient, int(x), int(y)) for name, orient, x, y in rows["tile"]}
        names = sorted(placed)
        expected = sorted(f"u_tile_{row}_{column}" for row in range(4) for column in range(4))
        if names != expected:
            raise RuntimeError(f"the layout has tiles {', '.join(names) or 'none'}, expected u_tile_0_0 to u_tile_3_3")
        pins = {}
        for tile, pin, layers, x_low, y_low, x_high, y_high, net in rows["pin"]:
            # Centres in half database units, so that they stay integers
            centre = (int(x_low) + int(x_high), int(y_low) + int(y_high))
            pins[tile, pin] = (centre, layers, net)

        outputs = sorted((tile, pin) for tile, pin in pins if "_out" in pin)
        offsets = []
        misplaced = []
        for tile, pin in outputs:
            partner = pin.replace("_out", "_in", 1)
            if (tile, partner) not in pins:
                raise RuntimeError(f"{tile}/{pin} has no input {partner}")
            edge, axis = EDGES[bundle(pin)]
            centre, other = pins[tile, pin][0], pins[tile, partner][0]
            offset = abs(centre[axis] - other[axis]) / 2
            offsets.append(offset)
            if offset > track:
                misplaced.append(f"{tile}/{pin} is {offset / units:.3f} um off {partner}")
            across = 1 - axis
            step = -1 if edge == "south" else 1
            if (centre[across] - other[across]) * step <= 0:
                misplaced.append(f"{tile}/{pin} is not on the {edge} side of {partner}")
        orientations = ", ".join(sorted({orient for orient, _, _ in placed.values()}))
        print(f"pins: {len(offsets)} output pins of {len(names)} tiles ({orientations}) against their inputs, "
              f"largest offset {max(offsets) / units:.3f} um, limit {arguments.track:g} um")
        faults_of("pins off their inputs", misplaced)

        # HOPS
        hops = 0
        broken = []
        for tile, pin in outputs:
            row, column = (int(value) for value in re.fullmatch(r"u_tile_(\d)_(\d)", tile).groups())
            edge, axis = EDGES[bundle(pin)]
            row_step, column_step = NEIGHBOURS[edge]
            neighbour = f"u_tile_{row + row_step}_{column + column_step}"
            if neighbour not in placed:
                continue
            partner = pin.replace("_out", "_in", 1)
            centre, layers, net = pins[tile, pin]
            other, other_layers, other_net = pins[neighbour, partner]
            hop = f"hop {tile}/{pin} to {neighbour}/{partner}"
            hops += 1
            if centre[axis] != other[axis]:
                broken.append(f"{hop} is {abs(centre[axis] - other[axis]) / 2 / units:.3f} um off a straight line")
            if layers != other_layers:
                broken.append(f"{hop} changes layer ({layers} to {other_layers})")
            if not net or net != other_net:
                broken.append(f"{hop} is not one net ({net or 'open'}, {other_net or 'open'})")
        print(f"hops: {hops} between neighbouring tiles, {len(broken)} faults (off a straight line, "
              f"across layers or not joined)")
        faults_of("hop faults", broken)

        # CLOCK LATENCY
        files = [arguments.top_netlist, arguments.tile_netlist, arguments.top_spef, arguments.tile_spef,
                 arguments.sdc] + arguments.liberty
        timing_session.require_files(files)
        arrivals_table = work / "arrivals_SS.tsv"
        timing_session.run("checks/clock_arrivals.tcl", {
            "TIMING_VIEW": "flat", "TIMING_LIBERTY": " ".join(arguments.liberty),
            "TIMING_TOP_NETLIST": arguments.top_netlist, "TIMING_TILE_NETLIST": arguments.tile_netlist,
            "TIMING_TOP_SPEF": arguments.top_spef, "TIMING_TILE_SPEF": arguments.tile_spef,
            "TIMING_TILE_LIBERTY": "", "TIMING_SDC": arguments.sdc, "TIMING_OUT": str(arrivals_table)},
            work / "arrivals_SS.log")
        rows = timing_session.read_rows(arrivals_table, ("port", "tile", "register", "gate", "unannotated"))
        if rows["unannotated"]:
            fault(f"{len(rows['unannotated'])} loaded nets without parasitics, such as the net of "
                  f"{rows['unannotated'][0][0]}")
        tile_pin = {name: (float(early), float(late)) for name, early, late in rows["tile"]}
        if sorted(tile_pin) != expected:
            raise RuntimeError(f"clock arrivals for tiles {', '.join(sorted(tile_pin))}")
        sinks = {tile: [] for tile in names}
        gates = {tile: [] for tile in names}
        for kind, table in (("register", sinks), ("gate", gates)):
            for name, early, late in rows[kind]:
                tile = name.split("/")[0]
                if tile in table:
                    table[tile].append((name, float(early) - tile_pin[tile][0], float(late) - tile_pin[tile][1]))
        counts = {len(found) for found in sinks.values()}
        if len(counts) != 1 or 0 in counts:
            raise RuntimeError(f"tiles have {', '.join(str(count) for count in sorted(counts))} register clock pins")

        low, high = arguments.window
        print(f"latency at SS with 5% derates, from each tile's clock pin to its {counts.pop()} registers, ps:")
        print(f"{'tile':<11} {'pin late':>8} {'early':>7} {'late':>7} {'spread':>7} {'outside':>7}   clock gates")
        outside_all = []
        for tile in names:
            found = sinks[tile]
            earliest = min(early for _, early, _ in found)
            latest = max(late for _, _, late in found)
            outside = [f"{name} at {early:.2f} to {late:.2f} ps" for name, early, late in found
                       if early < low or late > high]
            spread = latest - earliest
            gate_text = "none"
            if gates[tile]:
                gate_text = (f"{len(gates[tile])} at {min(early for _, early, _ in gates[tile]):.1f} "
                             f"to {max(late for _, _, late in gates[tile]):.1f}")
            print(f"{tile:<11} {tile_pin[tile][1]:8.1f} {earliest:7.1f} {latest:7.1f} {spread:7.1f} "
                  f"{len(outside):7d}   {gate_text}")
            outside_all += [f"{tile}: {text} is outside {low:g} to {high:g} ps" for text in outside]
            if spread > arguments.spread:
                fault(f"{tile}: spread {spread:.1f} ps over {arguments.spread:g} ps")
        faults_of("registers outside the window", outside_all)
    except Exception as error:
        fault(f"check could not run: {type(error).__name__}: {error}")

    if faults:
        print(f"tile instances: FAIL ({len(faults)} fault{'s' if len(faults) > 1 else ''})")
        sys.exit(1)
    print("tile instances: PASS")


main()
