#!/bin/bash
# Out-of-context timing of the time base
exec bash "$(dirname "$0")/../../../scripts/unit_timing.sh" timebase "$@"
