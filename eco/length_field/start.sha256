360cb1cfc4253399d21e64154b650682f77b3ad1a46895e8bb1939e3490589ac  amux.def
