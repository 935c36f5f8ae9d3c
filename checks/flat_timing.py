import argparse
import json
import re
import sys
from pathlib import Path

import timing_session

# corner, path delay, check
CHECKS = (("SS", "max", "setup"), ("FF", "min", "hold"))
SHOWN = 10
TILE_NAMES = sorted(f"u_tile_{row}_{column}" for row in range(4) for column in range(4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-ss", nargs="+", required=True, help="standard cells at the slow corner")
    parser.add_argument("--liberty-ff", nargs="+", required=True, help="standard cells at the fast corner")
    parser.add_argument("--tile-liberty-ss", required=True)
    parser.add_argument("--tile-liberty-ff", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef-ss", help="left out for a top without routing")
    parser.add_argument("--top-spef-ff")
    parser.add_argument("--tile-spef-ss", required=True)
    parser.add_argument("--tile-spef-ff", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference of slack, ps")
    parser.add_argument("--tile-report", help="the tile's sign-off report, by default report.json of the run "
                        "that holds the tile's netlist")
    parser.add_argument("--loss", type=float, default=5.0,
                        help="loss of slack inside a tile against the tile's own sign-off that is noted, ps")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAULT {text}")

    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        routed = bool(arguments.top_spef_ss)
        if routed != bool(arguments.top_spef_ff):
            raise RuntimeError("the top's SPEF must be given at both corners or at neither")
        if not routed:
            print("note: the top is timed without parasitics (no SPEF given), so these figures are not final")
        inputs = [arguments.top_netlist, arguments.tile_netlist, arguments.sdc, arguments.tile_liberty_ss,
                  arguments.tile_liberty_ff, arguments.tile_spef_ss, arguments.tile_spef_ff]
        inputs += arguments.liberty_ss + arguments.liberty_ff
        if routed:
            inputs += [arguments.top_spef_ss, arguments.top_spef_ff]
        timing_session.require_files(inputs)

        # Tile's own sign-off slack
        report = Path(arguments.tile_report or Path(arguments.tile_netlist).parent.parent / "report.json")
        timing_session.require_files([report])
        figures = json.loads(report.read_text()).get("figures", {})
        own = {}
        for corner, _, check in CHECKS:
            name = f"{check}_slack_func_{corner}_ns"
            if not isinstance(figures.get(name), (int, float)):
                raise RuntimeError(f"{report} has no figure {name}")
            own[check] = figures[name] * 1000
        inside = {}
        total = 0
        worst = None

        for corner, delay, check in CHECKS:
            suffix = corner.lower()
            slacks = {}
            for view in ("flat", "model"):
                settings = {"TIMING_VIEW": view, "TIMING_DELAY": delay,
                            "TIMING_LIBERTY": " ".join(getattr(arguments, f"liberty_{suffix}")),
                            "TIMING_TOP_NETLIST": arguments.top_netlist,
                            "TIMING_TOP_SPEF": getattr(arguments, f"top_spef_{suffix}") or "",
                            "TIMING_TILE_NETLIST": "", "TIMING_TILE_SPEF": "", "TIMING_TILE_LIBERTY": "",
                            "TIMING_SDC": arguments.sdc, "TIMING_OUT": str(work / f"{view}_{corner}.tsv")}
                if view == "flat":
                    settings["TIMING_TILE_NETLIST"] = arguments.tile_netlist
                    settings["TIMING_TILE_SPEF"] = getattr(arguments, f"tile_spef_{suffix}")
                else:
                    settings["TIMING_TILE_LIBERTY"] = getattr(arguments, f"tile_liberty_{suffix}")
                timing_session.run("checks/flat_timing.tcl", settings, work / f"{view}_{corner}.log")
                rows = timing_session.read_rows(settings["TIMING_OUT"], ("path", "pins", "unannotated", "inside"))
                if len(rows["pins"]) != 1:
                    raise RuntimeError(f"{settings['TIMING_OUT']} has no count of pins")
                # Without the top's SPEF only the nets inside the tiles of the flat view must carry parasitics.
                missing = [name for name, in rows["unannotated"]
                           if routed or (view == "flat" and re.match(r"u_tile_\d_\d/", name))]
                if missing:
                    fault(f"{view} view at {corner}: {len(missing)} loaded nets without parasitics, "
                          f"such as the net of {missing[0]}")
                table = {}
                for key, start, end, slack in rows["path"]:
                    if key in table:
                        raise RuntimeError(f"{view} view at {corner}: {key} found twice")
                    table[key] = (start, end, float(slack))
                slacks[view] = table
                if view == "flat":
                    found = {}
                    for tile, start, end, slack in rows["inside"]:
                        if tile in found or not (start.startswith(f"{tile}/") and end.startswith(f"{tile}/")):
                            raise RuntimeError(f"flat view at {corner}: unexpected path inside {tile}, "
                                               f"{start} to {end}")
                        found[tile] = (start, end, float(slack))
                    if sorted(found) != TILE_NAMES:
                        raise RuntimeError(f"flat view at {corner}: paths inside {len(found)} of the 16 tiles")
                    inside[check] = found
                print(f"{check} at {corner}, {view} view: {rows['pins'][0][0]} tile pins, {len(table)} paths")

            # Comparison by endpoint
            flat, model = slacks["flat"], slacks["model"]
            for view, others in (("flat", model), ("model", flat)):
                alone = sorted(set(slacks[view]) - set(others))
                if alone:
                    fault(f"{check} at {corner}: {len(alone)} paths timed in the {view} view alone, "
                          f"such as {alone[0]}")
            # Port budgets count from each view's own mean clock arrival, which in the flat view takes in the
            # tiles' registers, so paths between a tile and a port are left out.
            ports = {key for table in (flat, model) for key, (start, end, _) in table.items()
                     if "/" not in start or "/" not in end}
            if ports:
                print(f"{check} at {corner}: {len(ports)} paths between a tile and a port left out")
            compared = []
            for key in sorted((set(flat) & set(model)) - ports):
                difference = flat[key][2] - model[key][2]
                compared.append((difference, key))
            if not compared:
                raise RuntimeError(f"{check} at {corner}: no tile boundary path in both views")
            compared.sort(key=lambda item: -abs(item[0]))
            with open(work / f"compare_{corner}.tsv", "w") as table:
                table.write("difference_ps\tkey\tflat_start\tflat_end\tflat_slack_ps\tmodel_slack_ps\n")
                for difference, key in compared:
                    table.write(f"{difference:.2f}\t{key}\t{flat[key][0]}\t{flat[key][1]}\t"
                                f"{flat[key][2]:.2f}\t{model[key][2]:.2f}\n")
            over = [item for item in compared if abs(item[0]) > arguments.limit]
            largest, largest_key = compared[0]
            optimistic = min(difference for difference, _ in compared)
            pessimistic = max(difference for difference, _ in compared)
            print(f"{check} at {corner}: {len(compared)} paths compared, flat less model from {optimistic:+.1f} "
                  f"to {pessimistic:+.1f} ps, worst {largest:+.1f} ps at {largest_key}")
            print(f"{check} at {corner}: worst flat slack {min(flat[k][2] for _, k in compared):.1f} ps, "
                  f"worst model slack {min(model[k][2] for _, k in compared):.1f} ps")
            for difference, key in over[:SHOWN]:
                fault(f"{check} at {corner}: {key} differs by {difference:+.1f} ps "
                      f"(flat {flat[key][2]:.1f}, model {model[key][2]:.1f})")
            if len(over) > SHOWN:
                fault(f"{check} at {corner}: {len(over) - SHOWN} more paths differ by over {arguments.limit:g} ps")
            total += len(compared)
            if worst is None or abs(largest) > abs(worst[0]):
                worst = (largest, largest_key, check, corner)

        print(f"flat timing: {total} paths compared, worst difference {worst[0]:+.1f} ps ({worst[2]} at {worst[3]}, "
              f"{worst[1]}), limit {arguments.limit:g} ps")

        # INSIDE EACH TILE
        # Loss is the tile's own sign-off slack less the instance's, so a positive loss is slack given up in place.
        print(f"inside tiles: worst slack of paths that start and end in one instance, ps, against the tile's own "
              f"sign-off (setup {own['setup']:+.1f} at SS, hold {own['hold']:+.1f} at FF)")
        print(f"{'tile':<11} {'setup SS':>9} {'loss':>6} {'hold FF':>9} {'loss':>6}")
        notes = []
        below = []
        for tile in TILE_NAMES:
            columns = []
            for corner, _, check in CHECKS:
                start, end, slack = inside[check][tile]
                loss = own[check] - slack
                columns.append(f"{slack:+9.1f} {loss:+6.1f}")
                if loss > arguments.loss:
                    notes.append(f"note: {tile} loses {loss:.1f} ps of {check} slack at {corner} against the "
                                 f"tile's own {own[check]:+.1f} ps, which needs explaining ({start} to {end})")
                if slack < 0:
                    below.append(f"{tile}: {check} slack at {corner} inside the tile is {slack:+.1f} ps "
                                 f"({start} to {end})")
            print(f"{tile:<11} {' '.join(columns)}")
        for text in notes:
            print(text)
        for corner, _, check in CHECKS:
            tile = min(inside[check], key=lambda name: inside[check][name][2])
            start, end, slack = inside[check][tile]
            print(f"inside tiles: worst {check} at {corner} {slack:+.1f} ps in {tile} ({start} to {end}), limit 0 ps")
        print(f"inside tiles: {len(notes)} losses over {arguments.loss:g} ps against the tile's own sign-off")
        for text in below[:SHOWN]:
            fault(text)
        if len(below) > SHOWN:
            fault(f"{len(below) - SHOWN} more negative slacks inside the tiles")
    except Exception as error:
        fault(f"check could not run: {type(error).__name__}: {error}")

    if faults:
        print(f"flat timing: FAIL ({len(faults)} fault{'s' if len(faults) > 1 else ''})")
        sys.exit(1)
    print("flat timing: PASS")


main()
