import argparse
import contextlib
import io
import sys
import tempfile
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import gen_cases
    import gen_lane_cases
else:
    from . import gen_cases
    from . import gen_lane_cases


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Fails unless the model at its default settings writes exactly the committed test vectors.")
    parser.add_argument("--cases", type=Path, default=gen_cases.CASES, help="directory of the committed vectors")
    args = parser.parse_args(argv)

    # both generators write into a scratch directory
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch) / "tests" / "cases"
        gen_cases.CASES = scratch
        gen_lane_cases.CASES = scratch
        with contextlib.redirect_stdout(io.StringIO()):
            gen_cases.main([])
            gen_lane_cases.main([])
        written = sorted(path.relative_to(scratch) for path in scratch.rglob("*") if path.is_file())
        if not written:
            print("FAIL: the generators wrote no vectors")
            return 1

        # compare file by file, and no product folder may hold a file the model no longer writes
        failed = 0
        for name in written:
            committed = args.cases / name
            if not committed.is_file():
                print(f"FAIL: {name} is not in {args.cases}")
                failed += 1
            elif committed.read_bytes() != (scratch / name).read_bytes():
                print(f"FAIL: {name} differs from the model's default output")
                failed += 1
        for product in gen_cases.PRODUCTS.values():
            folder = args.cases / product
            if not folder.is_dir():
                print(f"FAIL: {folder} is missing")
                failed += 1
                continue
            for path in sorted(folder.iterdir()):
                if path.relative_to(args.cases) not in written:
                    print(f"FAIL: {path.relative_to(args.cases)} is not written by the model")
                    failed += 1

    if failed:
        print(f"FAIL: {failed} vector files missing, different or extra, against {len(written)} written")
        return 1
    products = ", ".join(gen_cases.PRODUCTS.values())
    print(f"PASS: all {len(written)} vector files ({products} and the lane's) equal the model's default output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
