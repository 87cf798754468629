#!/bin/bash
# Merge and liveness unit tests
exec bash "$(dirname "$0")/../../../scripts/unit_testbench.sh" merge
