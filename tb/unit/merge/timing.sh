#!/bin/bash
# Out-of-context timing of the core-clock units
exec bash "$(dirname "$0")/../../../scripts/unit_timing.sh" merge "$@"
