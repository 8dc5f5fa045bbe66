import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 1800


def run(command, log, environment=None):
    with open(log, "w") as output:
        try:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S, cwd=ROOT,
                                  env=environment)
        except subprocess.TimeoutExpired:
            return f"timed out after {TIME_LIMIT_S} s, see {log}"
    return None if done.returncode == 0 else f"exit {done.returncode}, see {log}"


def figures_of(log):
    found = {}
    for line in pathlib.Path(log).read_text().splitlines():
        if line.startswith("FIGURE "):
            key, _, value = line[len("FIGURE "):].rpartition(" ")
            found[key] = value
    return found


def finished(log):
    return "FIGURE done" in pathlib.Path(log).read_text().splitlines()


def extract(databases):
    # each level's parasitics: the SPEF that the flow's extraction step wrote beside the final database, from the same
    # extractor and rules as sign-off's
    spefs = {}
    for level, database in databases.items():
        spef = database.with_suffix(".spef")
        if not spef.is_file() or spef.stat().st_mtime < database.stat().st_mtime:
            raise RuntimeError(f"extraction of {level}: no {spef} newer than {database}")
        spefs[level] = spef
    return spefs
