#!/bin/bash
# CI flow part: synthesis through placement, the placed-design checks, equivalence and the early sign-off of A0,
# then routing and the ECOs of A1 and A2 for the early sign-off of each respin; the standard block first, with its
# netlist's digest, then the derivative with its own, then the stepping B0
set -euo pipefail
cd "$(dirname "$0")/.."

make synth
make netlist-digest
make floorplan pdn place
make check-placed check-placed-bad
make equiv
make early
make a1-early
make a2-early

make DESIGN=1k synth
make DESIGN=1k netlist-digest
make DESIGN=1k floorplan pdn place
make DESIGN=1k check-placed check-placed-bad
make DESIGN=1k equiv
make DESIGN=1k early
make DESIGN=1k a1-early
make DESIGN=1k a2-early

make DESIGN=b0 synth floorplan pdn place
make DESIGN=b0 check-placed check-placed-bad
make DESIGN=b0 equiv
make DESIGN=b0 early
