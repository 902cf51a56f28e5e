7db5530369308c34d0cdb61f974f98d5ed78c76fdea23e1fe01127c6ccdc7494  amux.def
