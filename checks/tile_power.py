import argparse
import csv
import math
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the block's sign-off configuration")
    parser.add_argument("--record", required=True, help="the recorded figures of the whole runs")
    parser.add_argument("--tile", default="mxu_tile")
    arguments = parser.parse_args()
    try:
        config = tomllib.loads(Path(arguments.config).read_text())
        stated = config.get("power", {}).get("macro_mw", {}).get(arguments.tile)
        if not isinstance(stated, (int, float)):
            raise RuntimeError(f"{arguments.config} states no power for {arguments.tile}")
        with open(arguments.record, newline="") as table:
            rows = [row for row in csv.DictReader(table)
                    if row["name"] == arguments.tile and row["figure"] == "power_mw"]
        if len(rows) != 1:
            raise RuntimeError(f"{arguments.record} has {len(rows)} power rows for {arguments.tile}")
        recorded = float(rows[0]["value"])
    except (OSError, KeyError, ValueError, RuntimeError, tomllib.TOMLDecodeError) as error:
        print(f"tile power: FAIL (check could not run: {error})")
        sys.exit(1)

    print(f"tile power: {arguments.config} states {stated:g} mW for each {arguments.tile}, "
          f"the record {recorded:g} mW")
    if not math.isclose(stated, recorded, rel_tol=1e-9):
        print("tile power: FAIL (the block's configuration does not carry the tile's recorded power)")
        sys.exit(1)
    print("tile power: PASS")


main()
