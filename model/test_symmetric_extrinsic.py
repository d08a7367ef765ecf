import argparse
import sys
import tempfile
import traceback
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import tdfe_model as model  # noqa: E402
import test_model  # noqa: E402
import test_review_cases  # noqa: E402


def read_llrs(path):
    return np.array([v - 256 if v >= 128 else v for v in model.read_hex(path)], dtype=np.int64)


def run_case(name, symmetric):
    model.SYMMETRIC_EXTRINSIC = symmetric
    case = next(c for c in gen_cases.CASES + gen_cases.ECO_CASES if c.name == name)
    config, _, pilots, sample_i, sample_q, apriori, _ = gen_cases.make_block(case)
    results, aprioris = model.run_block(config, sample_i, sample_q, apriori, pilots)
    return ([r.extrinsic for r in results], [r.extrinsic_wide for r in results], aprioris,
            [r.snapshots for r in results])


def run_all(names, jobs):
    runs = [(name, symmetric) for name in names for symmetric in (False, True)]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        outputs = list(pool.map(run_case, *zip(*runs)))
    return dict(zip(runs, outputs))


# REVISION 1.1 AGAINST RELEASE 1.0

def check_symmetric(runs, names, cases_dir):
    clamped = 0
    for name in names:
        release, wide, release_apriori, release_snapshots = runs[(name, False)]
        revised, revised_wide, revised_apriori, revised_snapshots = runs[(name, True)]
        for number, (old, new) in enumerate(zip(release, revised), 1):
            assert new.min() >= -127 and new.max() <= 127, f"{name} pass {number} sends {new.min()}"
            changed = old != new
            assert (old[changed] == -128).all() and (new[changed] == -127).all(), \
                f"{name} pass {number} differs from release 1.0 other than at -128"
            assert (changed == (old == -128)).all(), f"{name} pass {number} keeps a -128"
            stored = read_llrs(cases_dir / name / f"ext_p{number}")
            assert (stored == new).all(), f"{cases_dir / name}/ext_p{number} is not the revision 1.1 model's"
            clamped += int(np.sum(wide[number - 1] < -127))
        for old, new in zip(wide, revised_wide):
            assert (old == new).all(), f"{name}: the LLRs before the clamp differ between the modes"
        for old, new in zip(release_apriori, revised_apriori):
            assert (old == new).all(), f"{name}: the a-priori LLRs differ between the modes"
        for old, new in zip(release_snapshots, revised_snapshots):
            assert (old == new).all(), f"{name}: the channel snapshots differ between the modes"
    return f"no extrinsic LLR at -128 in {', '.join(names)}, {clamped} clamped to -127"


def check_release(runs, release_dir):
    extrinsic = runs[("block_a", False)][0]
    counts = [int(np.sum(llrs == -128)) for llrs in extrinsic]
    assert counts[0] > 0, "release 1.0 mode sends no -128 in block_a pass 1"
    note = f"release 1.0 mode sends -128 in block_a {counts} times by pass"
    if release_dir is not None:
        stored = {}
        for path in sorted(release_dir.glob("block_*/ext_p*")):
            stored[f"{path.parent.name}/{path.name}"] = int(np.sum(read_llrs(path) == -128))
        assert stored["block_a/ext_p1"] == counts[0], "block_a/ext_p1 of release 1.0 disagrees with the model"
        note += f", release 1.0's files hold {sum(stored.values())} in {len(stored)} files"
    return note


def check_edge_case_needs_every_class():
    # block_p1's seed reaches no LLR of exactly -128, so the generator must refuse it.
    bad = gen_cases.Case("block_clamp", seed=3003, passes=1, edges=True)
    with tempfile.TemporaryDirectory() as folder:
        try:
            gen_cases.write_case(bad, Path(folder) / bad.name)
        except ValueError as error:
            return f"refused: {error}"
    raise AssertionError("the generator wrote a clamp case without an LLR of exactly -128")


def main():
    parser = argparse.ArgumentParser(description="The model's tests in revision 1.1 mode.")
    parser.add_argument("--cases", type=Path, required=True, help="cases generated in revision 1.1 mode")
    parser.add_argument("--release-cases", type=Path, help="release 1.0's cases, to count their -128")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", help="run only the named test")
    arguments = parser.parse_args()
    names = [case.name for case in gen_cases.CASES + gen_cases.ECO_CASES]

    gen_cases.CASES_DIR = arguments.cases
    runs = run_all(names, arguments.jobs)
    tests = [(name, test) for name, test in sorted(vars(test_model).items()) if name.startswith("test_")]
    tests += [("test_training_removes_rotation", test_review_cases.test_training_removes_rotation),
              ("test_later_taps_disabled", test_review_cases.test_later_taps_disabled),
              ("test_symmetric_never_sends_minus_128", lambda: check_symmetric(runs, names, arguments.cases)),
              ("test_release_sends_minus_128", lambda: check_release(runs, arguments.release_cases)),
              ("test_edge_case_needs_every_class", check_edge_case_needs_every_class)]
    if arguments.only:
        tests = [(name, test) for name, test in tests if name in arguments.only]
        if len(tests) != len(arguments.only):
            parser.error("unknown test in --only")
    failed = 0
    for name, test in tests:
        model.SYMMETRIC_EXTRINSIC = True
        try:
            note = test()
            print(f"PASS {name}" + (f": {note}" if note else ""))
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
