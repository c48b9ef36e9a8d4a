-f rtl/cells/board.f
-f rtl/design.f
