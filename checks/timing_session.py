import os
import shlex
import subprocess
from pathlib import Path

TIME_LIMIT_S = 1800


def require_files(paths):
    for path in paths:
        if not Path(path).is_file():
            raise RuntimeError(f"missing file {path}")


def run(script, settings, log_path, time_limit=TIME_LIMIT_S):
    """Runs one timer session on a Tcl script, with its inputs in the environment."""
    timer = shlex.split(os.environ.get("PNR", ""))
    if not timer:
        raise RuntimeError("PNR names no layout tool")
    environment = dict(os.environ)
    environment.update(settings)
    with open(log_path, "w") as log:
        finished = subprocess.run(timer + [script], env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=time_limit)
    if finished.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-5:]
        raise RuntimeError(f"{script} ended with status {finished.returncode} (see {log_path}): " + " | ".join(tail))


def read_rows(path, kinds):
    """Rows of a table that a session wrote, by their first field. An unknown kind is an error."""
    rows = {kind: [] for kind in kinds}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in rows:
            raise RuntimeError(f"{path}:{number}: unexpected line '{line}'")
        rows[fields[0]].append(fields[1:])
    return rows
