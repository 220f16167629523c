read_db $::env(PICTURE_DB)
gui::show "gui::set_display_controls {Nets/Power} visible false; gui::set_display_controls {Nets/Ground} visible false; gui::set_display_controls {Nets/Signal} visible false; gui::set_display_controls {Nets/Clock} visible false; save_image -width 600 $::env(PICTURE_PNG); exit" false
