# layout digest made by scripts/layout_digest.py: each part of the layout, its count and its sha256
outline             909  e8303c95b12e250aa5564d1fc71a59962865e4f77968c0fac02e0dcc82d96197
cells             71507  65d6727a3d090915c3658b8c903119f823f42a2af3a49ca1d770d8f9aa935ba5
fill             292862  60c8f2c843b6e9da150c8660190c89cef5ea4bea3a866f20c75c97db482144ba
pins                241  9bc801aab043a84176696cad91b987914eae52567b41fb0210e186263ff8d2a5
blockages             4  a0456ea37bd81b4e2941371e89b47db1a792efb1211e53b75179bf87199b0c93
vias                 14  56e9217b2b57d6b3010e9fd78260b5273223815c966267a3d16368acd39fca57
supply_wiring         2  8d096ad53622f6c60fe2e2a8d3be78c76ca36c843ec5ab41784250bf275c7762
signal_wiring     74460  9b8234af014272fc5f5a357f91dd7bdf34fde7e953d140bd3a3dc17c736818f5
