#!/bin/bash
# CI flow part: synthesis through placement, the placed-design checks, equivalence and the early sign-off
set -euo pipefail
cd "$(dirname "$0")/.."

make synth floorplan pdn place
make check-placed check-placed-bad
make equiv
make early
make a1-early
