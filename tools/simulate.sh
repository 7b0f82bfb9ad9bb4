#!/bin/sh
set -eu

options="--timescale-override 1ns/1ps"
while [ $# -gt 0 ]; do
  case $1 in
    --top)
      options="$options --top $2"
      shift 2
      ;;
    --sdf)
      # slow-corner delays are the late values of the file
      options="$options -sdf max:$2 +no_notifier"
      shift 2
      ;;
    --violations)
      options="$options -tchk_report $2"
      shift 2
      ;;
    --untimed)
      options="$options -nospecify"
      shift
      ;;
    --seed)
      options="$options --seed $2"
      shift 2
      ;;
    *)
      break
      ;;
  esac
done

exec poppy sim $options "$@"
