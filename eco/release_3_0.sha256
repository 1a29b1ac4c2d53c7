8bea04c944ad6c32641ee3d21b60d7018b5ff88f61fd1b439055cb974c108542  release 3.0 (adwa_srch_h40): build/h40/pnr/6_final.def without date lines, written by scripts/def_checksum.py
