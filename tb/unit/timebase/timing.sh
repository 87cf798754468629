#!/bin/bash
# Out-of-context timing of the time base
# Usage: timing.sh [SEED]
exec bash "$(dirname "$0")/../../../scripts/unit_timing.sh" timebase "$@"
