not release 1.5's cluster final.def: a placeholder that must fail the manifest check
