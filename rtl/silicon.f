-f rtl/cells/silicon.f
-f rtl/design.f
