# SHA-256 of the released tops' final DEF and GDS, read by sha256sum from the build folders of release
# runs 301 (release 1.0, fd6d883) and 309 (release 1.1, 680f946). The ring fix's ECO and the released
# outline of the tops start only from these.
e7122a123f8686778db85062369d32ed4eb069c4b247346de10497c6797a8a46  release-1.0/mocoa_fe/6_final.def
f6eed22e1e2cd7d9e234fe493a6f48d2a47f8db603b53d3cd6b51bc4222f6c2e  release-1.0/mocoa_fe/6_final.gds
e7122a123f8686778db85062369d32ed4eb069c4b247346de10497c6797a8a46  release-1.0/mocoa_fe_eco/6_final.def
02f19ebc481d216f47351b98a43338ac3ccceb14e0f4be1cd88033fa30ab1e21  release-1.0/mocoa_fe_eco/6_final.gds
0acc0051e0417945430b85ceba4a3f51439be1e2c5c84432d7e1d322ad05d8ea  release-1.1/mocoa_fe_fast/6_final.def
93c3613716ac4169f21c2471d9ff0d019667d1b8839cf665b28982211e52adf6  release-1.1/mocoa_fe_fast/6_final.gds
