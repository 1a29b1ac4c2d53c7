33fc2c42103e6508a50012517a93f3a97f962770b3b6f254fdd6999aedeb63b2  release 2.1 (adwa_srch): build/r20/pnr/6_final.def without date lines, written by scripts/def_checksum.py
