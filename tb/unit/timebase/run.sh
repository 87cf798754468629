#!/bin/bash
# Time base and conversion unit tests
exec bash "$(dirname "$0")/../../../scripts/unit_testbench.sh" timebase
