#!/usr/bin/env bash
# The four tools of the flow and the sign-off command come with the machine.
set -euo pipefail
missing=()
for tool in gatesyn laypnr poppy eqcheck openroad signoff make python3 realpath; do
    command -v "$tool" > /dev/null || missing+=("$tool")
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "not on PATH: ${missing[*]}" >&2
    exit 1
fi
