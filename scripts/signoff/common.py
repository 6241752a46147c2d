import fnmatch
import os
import subprocess
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parents[2]
THREADS = int(os.environ.get("OWNCHECK_THREADS", "4"))
MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64",
          "fakeregfile_32x46")

# Spare cells join no chain and are counted apart from the function's cells.
SPARE_PATTERN = "spare_*"


def is_spare(name):
    return fnmatch.fnmatchcase(name, SPARE_PATTERN)


class CheckError(Exception):
    pass


def report(name, passed, figure):
    print(f"OWNCHECK {name} {'PASS' if passed else 'FAIL'} {figure}", flush=True)
    return 0 if passed else 1


# Every way out of a check ends in a verdict line, a crash included, so that a check that cannot run fails.
def main(name, body):
    try:
        passed, figure = body()
    except CheckError as error:
        return report(name, False, f"cannot run: {error}")
    except Exception as error:
        return report(name, False, f"cannot run: {type(error).__name__}: {error}")
    return report(name, passed, figure)


def need_file(path, what):
    if path is None or str(path) == "":
        raise CheckError(f"no {what} given")
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    if path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is empty")
    return path


def work_dir(name):
    path = Path(os.environ.get("OWNCHECK_BUILD_DIR", PROJECT_DIR / "build" / "ownchecks")) / name
    path.mkdir(parents=True, exist_ok=True)
    return path


def run(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{error}")
    return result.returncode


def tail(path, count=5):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError:
        return ""
    return " | ".join(line.strip() for line in lines[-count:])


def detail(text):
    print(text, flush=True)


def flow_home():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not Path(home, "platforms", "asap7").is_dir():
        raise CheckError(f"no ASAP7 platform under {home}")
    return Path(home)


def asap7_lefs():
    directory = flow_home() / "platforms" / "asap7" / "lef"
    lefs = [directory / "asap7_tech_1x_201209.lef"]
    lefs += [directory / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [directory / f"{macro}.lef" for macro in MACROS]
    for lef in lefs:
        need_file(lef, "LEF")
    return lefs


# Runs a data script in an OpenROAD session and returns its DATA lines, split into words. The script reads its
# inputs from OWNCHECK_* variables.
def openroad_data(script, variables, log, timeout):
    env = dict(os.environ)
    env.update({f"OWNCHECK_{name}": str(value) for name, value in variables.items()})
    env["OWNCHECK_THREADS"] = str(THREADS)
    env.setdefault("QT_QPA_PLATFORM", "offscreen")
    # The layout tool comes from the tools layer; OpenROAD's own build returns no number for a wire's length.
    tool = os.environ.get("OWNCHECK_LAYOUT_TOOL", "openroad").split()
    command = tool + ["-no_init", "-no_splash", "-exit", "-threads", str(THREADS), str(script)]
    code = run(command, log, timeout, env=env)
    lines = Path(log).read_text(errors="replace").splitlines()
    data = [line.split()[1:] for line in lines if line.startswith("DATA ")]
    if code != 0 or not any(line == "DATA END" for line in lines):
        raise CheckError(f"the layout session failed (exit {code}): {tail(log, 3)}")
    return [words for words in data if words != ["END"]]

