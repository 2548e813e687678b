#!/usr/bin/env bash
set -euo pipefail
files=$1
top=$2
plusargs=$3

# shellcheck disable=SC2086
poppy sim -f "$files" --top "$top" --threads 4 $plusargs
