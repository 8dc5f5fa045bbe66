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


def extract(command, folder, databases, settings):
    # each level's parasitics from its final database, kept while newer than the database
    folder.mkdir(parents=True, exist_ok=True)
    spefs = {}
    for level, database in databases.items():
        spef = folder / f"{level}.spef"
        spefs[level] = spef
        if spef.is_file() and spef.stat().st_mtime > database.stat().st_mtime:
            continue
        # written under another name first, so that a broken run leaves no SPEF that looks current
        partial = folder / f"{level}.spef.partial"
        environment = dict(os.environ, **settings[level], EXTRACT_DB=str(database), EXTRACT_SPEF=str(partial))
        error = run([*command, str(ROOT / "scripts" / "extract_level.tcl")], folder / f"extract_{level}.log",
                    environment)
        if error or not partial.is_file():
            raise RuntimeError(f"extraction of {level}: {error or 'no SPEF'}")
        partial.rename(spef)
    return spefs
