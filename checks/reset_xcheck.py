import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TIME_LIMIT_S = 600
SUMMARY = re.compile(r"^(core|ring) outputs: (\d+) samples, (\d+) with ")
RELEASE = re.compile(r"^(core|ring) reset: released at ([\d.]+) ns$")
FIRST_FAULT = re.compile(r"^(core|ring) fault at ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models that the RTL instantiates")
    parser.add_argument("--bench", default="checks/reset_xcheck_tb.sv")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAULT {text}")

    try:
        simulator = shlex.split(os.environ.get("SIM_RUN", ""))
        if not simulator:
            raise RuntimeError("SIM_RUN names no simulator")
        for path in arguments.rtl + arguments.models + [arguments.bench]:
            if not Path(path).is_file():
                raise RuntimeError(f"missing file {path}")
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)

        files = [str(Path(path).resolve()) for path in arguments.rtl + [arguments.bench]]
        files += [f"-v {Path(path).resolve()}" for path in arguments.models]
        (work / "files.f").write_text("\n".join(files) + "\n")
        log_path = work / "simulation.log"
        command = simulator + ["-f", str(work / "files.f"), "--top", "reset_xcheck_tb"]
        with open(log_path, "w") as log:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)

        summaries = {}
        for line in log_path.read_text(errors="replace").splitlines():
            line = line.strip()
            if RELEASE.match(line) or FIRST_FAULT.match(line):
                print(line)
            match = SUMMARY.match(line)
            if match:
                print(line)
                summaries[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        for domain in ("core", "ring"):
            if domain not in summaries:
                fault(f"no {domain} summary in {log_path}")
                continue
            samples, wrong = summaries[domain]
            if samples == 0:
                fault(f"no {domain} output was sampled")
            if wrong:
                fault(f"{domain} outputs unknown or not 0 in {wrong} of {samples} samples")
        if finished.returncode != 0:
            fault(f"the simulation ended with status {finished.returncode} (see {log_path})")
    except Exception as error:
        fault(f"check could not run: {type(error).__name__}: {error}")

    if faults:
        print(f"reset xcheck: FAIL ({len(faults)} fault{'s' if len(faults) > 1 else ''})")
        sys.exit(1)
    print("reset xcheck: PASS")


main()
