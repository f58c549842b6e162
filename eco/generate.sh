#!/bin/bash
# Release 1.1 case data
set -euo pipefail

# Write the clear set and its table of saturations by product step
python3 model/gen_cases.py tests/cases clear
