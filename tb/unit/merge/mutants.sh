#!/bin/bash
# Planted faults that the merge and liveness testbenches must catch
exec bash "$(dirname "$0")/../../../scripts/unit_mutants.sh" merge
