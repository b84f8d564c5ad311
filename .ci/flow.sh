#!/bin/bash
# CI flow part: synthesis through placement, the placed-design checks, equivalence and the early sign-off of A0,
# then routing and A1's ECO for the early sign-off of A1
set -euo pipefail
cd "$(dirname "$0")/.."

make synth floorplan pdn place
make check-placed check-placed-bad
make equiv
make early
make a1-early
