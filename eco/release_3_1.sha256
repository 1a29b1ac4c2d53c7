70e40ea6fe5456cf5b4414521048eda037e5b80047228cea6fb45b15024249a5  release 3.1 (adwa_srch_h40): build/h40/pnr/6_final.def without date lines, written by scripts/def_checksum.py
