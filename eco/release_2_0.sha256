875e646fea25584c1bf673685e40b6eb28db62521fd5214689bb05f0aeb72693  release 2.0 (a12beb5): build/r20/pnr/6_final.def without date lines
