#!/bin/sh
set -e
export PICTURE_DEF="$1"
export PICTURE_PNG="$(realpath -m "$2")"
export PICTURE_LAYERS="${3:-M8 M9}"
export QT_QPA_PLATFORM=offscreen
exec openroad -no_splash -no_init -exit "$(dirname "$0")/layout_picture.tcl"
