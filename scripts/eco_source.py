import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests/cases", "design.json"]


def fail(message):
    print(f"eco_source: {message}", file=sys.stderr)
    sys.exit(1)


# COPY

def copy_sources(out):
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if not source.exists():
            fail(f"{name} is missing")
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, target)


# PATCHES

def apply_patches(out, patch_dir):
    patches = sorted(patch_dir.glob("*.patch"))
    if not patches:
        fail(f"no patch in {patch_dir}")
    for patch in patches:
        # With --batch, patch would apply a reversed-looking patch backwards, so --forward is
        # given instead, and a hunk that needs fuzz fails as a reject.
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "--fuzz=0",
                                 "--reject-file=-", "-d", str(out), "-i", str(patch.resolve())],
                                capture_output=True, text=True, stdin=subprocess.DEVNULL)
        output = result.stdout + result.stderr
        for line in output.splitlines():
            print(f"{patch.name}: {line}")
        if result.returncode != 0 or "fuzz" in output or "FAILED" in output:
            fail(f"{patch.name} does not apply cleanly")


# CASES

def generate_case(out, scratch, name):
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
    result = subprocess.run([sys.executable, str(out / "model" / "gen_cases.py"), "--symmetric-extrinsic",
                             "--output", str(scratch), name],
                            capture_output=True, text=True, env=environment)
    return name, result


def regenerate_cases(out, cases, jobs):
    # The generator also writes its README, which is not the committed one, so it writes
    # into a scratch folder and only the block folders are moved into the copy.
    scratch = out.parent / (out.name + ".cases")
    if scratch.exists():
        shutil.rmtree(scratch)
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda name: generate_case(out, scratch, name), cases))
    elapsed = time.monotonic() - start
    for name, result in results:
        for line in (result.stdout + result.stderr).splitlines():
            print(f"{name}: {line}")
        if result.returncode != 0:
            fail(f"the copy's generator failed on {name}")
    for name in cases:
        target = out / "tests" / "cases" / name
        if target.exists():
            shutil.rmtree(target)
        shutil.move(str(scratch / name), str(target))
    shutil.rmtree(scratch)
    print(f"regenerated {len(cases)} cases in {elapsed:.1f} s with {jobs} jobs")


# DESIGN DESCRIPTION

def rewrite_design(out, prefix):
    path = out / "design.json"
    design = json.loads(path.read_text())
    bench = design["bench"]

    def moved(name):
        if (out / name).exists():
            return f"{prefix}/{name}"
        if not Path(name).exists():
            fail(f"design.json names {name}, which neither the copy nor the project holds")
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench[key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    cases = f"+cases={prefix}/tests/cases"
    for entry in bench["plusargs"]:
        if "+cases=" in entry:
            fail(f"plusargs entry '{entry}' already names its cases")
    bench["plusargs"] = [f"{entry} {cases}" for entry in bench["plusargs"]]
    path.write_text(json.dumps(design, indent=2) + "\n")
    kept = [name for name in design["files"] + bench["files"] + bench["data"] if not name.startswith(prefix)]
    if kept:
        fail(f"design.json keeps paths outside the copy: {', '.join(kept)}")


def main():
    parser = argparse.ArgumentParser(description="Build the ECO copy of the sources.")
    parser.add_argument("--out", type=Path, default=Path("build/eco/src"))
    parser.add_argument("--patches", type=Path, default=Path("eco"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("cases", nargs="+", help="case folders to regenerate in revision 1.1 mode")
    arguments = parser.parse_args()
    if arguments.out.is_absolute() or not Path("design.json").exists():
        fail("run from the project's root with a relative --out")
    prefix = arguments.out.as_posix().rstrip("/")

    copy_sources(arguments.out)
    apply_patches(arguments.out, arguments.patches)
    regenerate_cases(arguments.out, arguments.cases, arguments.jobs)
    rewrite_design(arguments.out, prefix)
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
