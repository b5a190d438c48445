#!/bin/sh
# Cases of the GDS date fix: a clean layout and broken files
here=$(cd "$(dirname "$0")" && pwd)
exec python3 "$here/cases.py"
