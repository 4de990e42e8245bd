# hand-off views that the repository keeps, each equal to the one that make views builds
[[rebuilt]]
committed = "views/fltx.lef"
built = "build/views/fltx.lef"

[[rebuilt]]
committed = "views/fltx_SS.lib"
built = "build/views/fltx_SS.lib"

[[rebuilt]]
committed = "views/fltx_TT.lib"
built = "build/views/fltx_TT.lib"

[[rebuilt]]
committed = "views/fltx_FF.lib"
built = "build/views/fltx_FF.lib"

[[rebuilt]]
committed = "views/fltx_spares.csv"
built = "build/views/fltx_spares.csv"
