#!/usr/bin/env bash
# usage: design_files.sh DESIGN_JSON
# the synthesis sources in their listed order, without the simulation models
set -euo pipefail
jq -r '.files[]' "$1" | grep -v '^rtl/models/'
