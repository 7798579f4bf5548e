not release 1.5's partition final.def: a placeholder that must fail the manifest check
