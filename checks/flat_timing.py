import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import timing_session

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
SHOWN = 10
TILE_NAMES = sorted(f"u_tile_{row}_{column}" for row in range(4) for column in range(4))
REFERENCE = re.compile(r"\[at_mean_arrival\s+(\w+)\]")


def one_reference_sdc(original, references, path):
    """Writes a copy of the SDC whose port budgets count from the given register of each clock."""
    text = Path(original).read_text()
    clocks = REFERENCE.findall(text)
    if not clocks:
        raise RuntimeError(f"{original} has no port budget against a mean clock arrival")
    for clock in clocks:
        if clock not in references:
            raise RuntimeError(f"the model view named no reference register for {clock}")
    text = REFERENCE.sub(lambda match: f"[list -clock {match.group(1)} -reference_pin "
                         f"[get_pins {{{references[match.group(1)]}}}]]", text)
    Path(path).write_text(text)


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
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference of slack, ps")
    parser.add_argument("--tile-report", help="the tile's sign-off report, by default report.json of the run "
                        "that holds the tile's netlist")
    parser.add_argument("--loss", type=float, default=5.0,
                        help="loss of slack inside a tile against the tile's own sign-off that is noted, ps")
    parser.add_argument("--jobs", type=int, default=4, help="timer sessions run side by side")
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
        sdc = {"func": arguments.sdc_func, "shift": arguments.sdc_shift}
        inputs = [arguments.top_netlist, arguments.tile_netlist, arguments.tile_liberty_ss, arguments.tile_liberty_ff,
                  arguments.tile_spef_ss, arguments.tile_spef_ff, *sdc.values()]
        inputs += arguments.liberty_ss + arguments.liberty_ff
        if routed:
            inputs += [arguments.top_spef_ss, arguments.top_spef_ff]
        timing_session.require_files(inputs)

        # Tile's own sign-off slack
        report = Path(arguments.tile_report or Path(arguments.tile_netlist).parent.parent / "report.json")
        timing_session.require_files([report])
        figures = json.loads(report.read_text()).get("figures", {})
        own = {}
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    name = f"{check}_slack_{mode}_{corner}_ns"
                    if not isinstance(figures.get(name), (int, float)):
                        raise RuntimeError(f"{report} has no figure {name}")
                    own[mode, corner, check] = figures[name] * 1000

        # TIMER SESSIONS
        # One corner and one mode a session. The model view goes first, since the flat view takes its clock
        # reference.
        def settings(mode, corner, view, constraints):
            suffix = corner.lower()
            values = {"TIMING_VIEW": view, "TIMING_LIBERTY": " ".join(getattr(arguments, f"liberty_{suffix}")),
                      "TIMING_TOP_NETLIST": arguments.top_netlist,
                      "TIMING_TOP_SPEF": getattr(arguments, f"top_spef_{suffix}") or "",
                      "TIMING_TILE_NETLIST": "", "TIMING_TILE_SPEF": "", "TIMING_TILE_LIBERTY": "",
                      "TIMING_SDC": constraints, "TIMING_OUT": str(work / f"{view}_{mode}_{corner}.tsv")}
            if view == "flat":
                values["TIMING_TILE_NETLIST"] = arguments.tile_netlist
                values["TIMING_TILE_SPEF"] = getattr(arguments, f"tile_spef_{suffix}")
            else:
                values["TIMING_TILE_LIBERTY"] = getattr(arguments, f"tile_liberty_{suffix}")
            return values

        def session(values):
            log = Path(values["TIMING_OUT"]).with_suffix(".log")
            timing_session.run("checks/flat_timing.tcl", values, log, time_limit=3600)
            return timing_session.read_rows(values["TIMING_OUT"],
                                            ("path", "pins", "unannotated", "inside", "reference"))

        cases = [(mode, corner) for mode in MODES for corner in CORNERS]
        results = {}
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = {case: pool.submit(session, settings(*case, "model", sdc[case[0]])) for case in cases}
            references = {}
            for case in cases:
                results[case, "model"] = jobs[case].result()
                references[case] = {clock: pin for clock, pin in results[case, "model"]["reference"]}
                one_reference_sdc(sdc[case[0]], references[case], work / f"one_reference_{case[0]}_{case[1]}.sdc")
            jobs = {case: pool.submit(session, settings(*case, "flat",
                                                        str(work / f"one_reference_{case[0]}_{case[1]}.sdc")))
                    for case in cases}
            for case in cases:
                results[case, "flat"] = jobs[case].result()

        # COMPARISON BY PATH
        inside = {}
        summary = []
        total = 0
        worst = None
        for mode, corner in cases:
            for clock, pin in sorted(references[mode, corner].items()):
                print(f"{mode} at {corner}: {clock} budgets count from {pin} in both views")
            tables = {}
            for view in ("flat", "model"):
                rows = results[(mode, corner), view]
                if len(rows["pins"]) != 1:
                    raise RuntimeError(f"{view} view, {mode} at {corner}: no count of pins")
                # Without the top's SPEF only the nets inside the tiles of the flat view must carry parasitics.
                missing = [name for name, in rows["unannotated"]
                           if routed or (view == "flat" and re.match(r"u_tile_\d_\d/", name))]
                if missing:
                    fault(f"{view} view, {mode} at {corner}: {len(missing)} loaded nets without parasitics, "
                          f"such as the net of {missing[0]}")
                for check in CHECKS:
                    tables[view, check] = {}
                for check, key, start, end, slack in rows["path"]:
                    if key in tables[view, check]:
                        raise RuntimeError(f"{view} view, {check} in {mode} at {corner}: {key} found twice")
                    tables[view, check][key] = (start, end, float(slack))
                if view == "flat":
                    for check in CHECKS:
                        found = {}
                        for kind, tile, start, end, slack in rows["inside"]:
                            if kind != check:
                                continue
                            if tile in found or not (start.startswith(f"{tile}/") and end.startswith(f"{tile}/")):
                                raise RuntimeError(f"flat view, {mode} at {corner}: unexpected {check} path inside "
                                                   f"{tile}, {start} to {end}")
                            found[tile] = (start, end, float(slack))
                        if sorted(found) != TILE_NAMES:
                            raise RuntimeError(f"flat view, {check} in {mode} at {corner}: paths inside "
                                               f"{len(found)} of the 16 tiles")
                        inside[mode, corner, check] = found
                print(f"{mode} at {corner}, {view} view: {rows['pins'][0][0]} tile pins, "
                      + ", ".join(f"{len(tables[view, check])} {check} paths" for check in CHECKS))

            for check in CHECKS:
                label = f"{check} in {mode} at {corner}"
                flat, model = tables["flat", check], tables["model", check]
                for view, mine, others in (("flat", flat, model), ("model", model, flat)):
                    alone = sorted(set(mine) - set(others))
                    if alone:
                        fault(f"{label}: {len(alone)} paths timed in the {view} view alone, such as {alone[0]}")
                compared = sorted(((flat[key][2] - model[key][2], key) for key in set(flat) & set(model)),
                                  key=lambda item: (-abs(item[0]), item[1]))
                if not compared:
                    raise RuntimeError(f"{label}: no tile boundary path in both views")
                ports = sum(1 for _, key in compared if "/" not in flat[key][0] or "/" not in flat[key][1])
                with open(work / f"compare_{check}_{mode}_{corner}.tsv", "w") as table:
                    table.write("difference_ps\tkey\tflat_start\tflat_end\tflat_slack_ps\tmodel_slack_ps\n")
                    for difference, key in compared:
                        table.write(f"{difference:.2f}\t{key}\t{flat[key][0]}\t{flat[key][1]}\t"
                                    f"{flat[key][2]:.2f}\t{model[key][2]:.2f}\n")
                largest, largest_key = compared[0]
                over = [item for item in compared if abs(item[0]) > arguments.limit]
                print(f"{label}: {len(compared)} paths compared ({ports} to or from a port), flat less model "
                      f"from {min(d for d, _ in compared):+.1f} to {max(d for d, _ in compared):+.1f} ps, "
                      f"worst {largest:+.1f} ps at {largest_key}")
                for difference, key in over[:SHOWN]:
                    fault(f"{label}: {key} differs by {difference:+.1f} ps "
                          f"(flat {flat[key][2]:.1f}, model {model[key][2]:.1f})")
                if len(over) > SHOWN:
                    fault(f"{label}: {len(over) - SHOWN} more paths differ by over {arguments.limit:g} ps")
                summary.append((mode, corner, check, len(compared), ports, largest, len(over),
                                min(flat[key][2] for _, key in compared), min(model[key][2] for _, key in compared)))
                total += len(compared)
                if worst is None or abs(largest) > abs(worst[0]):
                    worst = (largest, largest_key, label)

        print(f"{'mode':<6} {'corner':<6} {'check':<6} {'paths':>6} {'ports':>6} {'worst ps':>9} {'over':>5} "
              f"{'flat ps':>9} {'model ps':>9}")
        for mode, corner, check, count, ports, largest, over, flat_worst, model_worst in summary:
            print(f"{mode:<6} {corner:<6} {check:<6} {count:>6} {ports:>6} {largest:>+9.1f} {over:>5} "
                  f"{flat_worst:>+9.1f} {model_worst:>+9.1f}")
        print(f"flat timing: {total} paths compared, worst difference {worst[0]:+.1f} ps ({worst[2]}, "
              f"{worst[1]}), limit {arguments.limit:g} ps")

        # INSIDE EACH TILE
        # Loss is the tile's own sign-off slack less the instance's, so a positive loss is slack given up in place.
        notes = []
        below = []
        for mode in MODES:
            print(f"inside tiles, {mode}: worst slack of paths that start and end in one instance, and its loss "
                  f"against the tile's own sign-off, ps")
            header = " ".join(f"{check + ' ' + corner:>9} {'loss':>6}" for corner in CORNERS for check in CHECKS)
            print(f"{'tile':<11} {header}")
            print(f"{'own':<11} " + " ".join(f"{own[mode, corner, check]:+9.1f} {'':>6}" for corner in CORNERS
                                             for check in CHECKS))
            for tile in TILE_NAMES:
                columns = []
                for corner in CORNERS:
                    for check in CHECKS:
                        start, end, slack = inside[mode, corner, check][tile]
                        loss = own[mode, corner, check] - slack
                        columns.append(f"{slack:+9.1f} {loss:+6.1f}")
                        if loss > arguments.loss:
                            notes.append(f"note: {tile} loses {loss:.1f} ps of {check} slack in {mode} at {corner} "
                                         f"against the tile's own {own[mode, corner, check]:+.1f} ps ({start} to "
                                         f"{end})")
                        if slack < 0:
                            below.append(f"{tile}: {check} slack in {mode} at {corner} inside the tile is "
                                         f"{slack:+.1f} ps ({start} to {end})")
                print(f"{tile:<11} {' '.join(columns)}")
        for text in notes:
            print(text)
        for mode, corner in cases:
            for check in CHECKS:
                found = inside[mode, corner, check]
                tile = min(found, key=lambda name: found[name][2])
                start, end, slack = found[tile]
                print(f"inside tiles: worst {check} in {mode} at {corner} {slack:+.1f} ps in {tile} ({start} to {end}), "
                      f"limit 0 ps")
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
