acd5a3221b7ff7e80fe07da289e9f77a9580a4cbd9766cea3cee40ebb0d867be  release 1.1 (2d4de12): build/eco/pnr/6_final.def without date lines
