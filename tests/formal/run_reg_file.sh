#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")"
build=${BUILD_DIR:-../../build/formal}
mkdir -p "$build"

# The bounded run of every property group takes about half an hour, so it runs only on request
tasks=${*:-handshake counters cover}
sby -f --prefix "$build/reg_file" reg_file.sby $tasks
