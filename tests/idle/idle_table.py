import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import power_census  # noqa: E402

# A group is listed where its power moves by more than this between cases.
GROUP_STEP_W = 1e-6


def load(folder, case, grade):
    return power_census.load_case(Path(folder) / f"idle_{case}_{grade}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--grades", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        results = {(case, grade): load(arguments.folder, case, grade)
                   for grade in arguments.grades for case in arguments.cases}
    except power_census.CensusError as error:
        sys.exit(f"IDLE CASES FAIL: {error}")

    # TOTALS
    print(f"Idle power at TT in {arguments.folder}, mW, with the specification's SRAM figures (cells alone)")
    print(f"{'case':14s}" + "".join(f"{grade:>22s}" for grade in arguments.grades))
    for case in arguments.cases:
        row = f"{case:14s}"
        for grade in arguments.grades:
            result = results[(case, grade)]
            total = (result["cells_w"] + result["spec_w"]) * 1e3
            row += f"{total:13.3f} ({result['cells_w'] * 1e3:6.3f})"
        print(row)

    # GROUPS THAT MOVE
    # Clock gates that pass the clock are those whose gated pin toggles at all.
    for grade in arguments.grades:
        first = results[(arguments.cases[0], grade)]
        units = first["unit_labels"]
        print(f"\nGroups that differ between the cases at {grade}, mW")
        print(f"{'group':44s}" + "".join(f"{case:>12s}" for case in arguments.cases))
        for key in power_census.group_order(units):
            values = [results[(case, grade)]["groups"].get(key, [0, 0.0])[1] for case in arguments.cases]
            if max(values) - min(values) > GROUP_STEP_W:
                label = power_census.group_label(key, units)
                print(f"{label[:44]:44s}" + "".join(f"{value * 1e3:12.3f}" for value in values))
        counts = []
        for case in arguments.cases:
            gates = results[(case, grade)]["gates"].values()
            counts.append(sum(1 for gate in gates if gate["passed"]))
        print(f"{'clock gates passing the clock':44s}" + "".join(f"{count:12d}" for count in counts))


if __name__ == "__main__":
    main()
