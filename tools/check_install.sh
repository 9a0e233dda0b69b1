#!/usr/bin/env bash
# The synthesis, layout, simulation and equivalence tools that CI calls; they come with the image
set -euo pipefail
for command in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$command" > /dev/null; then
        echo "missing command: $command" >&2
        exit 1
    fi
done
