"""Summarize the landing checks."""
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
results = folder / "results"
expected = ["model", "top-function", "top-mutants", "slice-function", "slice-mutants", "slice-global-place",
            "slice-early", "slice-floorplan", "slice-floorplan-cases", "top-synth", "top-early", "top-bumps-cases"]

# Read each check's outcome
seen = {}
if results.exists():
    for line in results.read_text().splitlines():
        outcome, name = line.split(maxsplit=1)
        seen[name] = outcome

# Count a check that never reported as failed
passed = 0
failed = 0
for name in expected:
    outcome = seen.get(name, "missing")
    print(f"ci: {name}: {outcome}")
    if outcome == "pass":
        passed += 1
    else:
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
