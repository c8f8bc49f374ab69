#!/usr/bin/env bash
# Tool check
# Exits 1 when a tool that the flow calls is missing.
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
    if command -v "$tool" > /dev/null 2>&1; then
        echo "tools: found $tool at $(command -v "$tool")"
    else
        echo "tools: $tool is not installed"
        missing=1
    fi
done
exit "$missing"
