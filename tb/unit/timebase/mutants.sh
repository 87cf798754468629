#!/bin/bash
# Planted faults that the time base testbench must catch
exec bash "$(dirname "$0")/../../../scripts/unit_mutants.sh" timebase
