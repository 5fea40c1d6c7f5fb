#!/usr/bin/env bash
# Installs the Debian packages that the build and the checks use, and stops on a missing EDA tool.
set -euo pipefail

packages=(make python3 git rsync)
missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

# The EDA tools come with the machine and have no package; a missing one fails the run.
status=0
for tool in signoff openroad verilator yosys klayout $(make -s --no-print-directory tool-commands); do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "install: $tool is not on PATH" >&2
        status=1
    fi
done
exit $status
