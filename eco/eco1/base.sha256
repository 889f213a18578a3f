381731efe773378c586963e872f156d925c054b1d6df688609364488012a13e4  build/flow/gadulka_cse.final.def
