002: a withdrawn memory shape stops the build
==============================================

The memory release copies the installed ASAP7 memory views into
``build/memories`` and leaves out every 256x64 view, so that an instance of
that shape can't be synthesized or placed. To show it, the run
``release_check`` took the full RTL with one change: a copy of
``fltx_sram_256x32`` whose macro is a ``fakeram_256x64``, as the earlier
memory plan had it. Every one of the 20 wrapper instances then asks for the
withdrawn shape.

The release that the run read holds 14 shapes and names the one withdrawn::

    fakeram7_256x32 released
    fakeram7_64x28 released
    fakeram_256x64 withdrawn

The flow's memory check, which runs ahead of synthesis, stopped the build::

    memory check: build/flow/release_check/rtl/fltx_sram_256x32.sv:38: u_ram is a fakeram_256x64, which the release in build/memories does not hold

Synthesis run by hand on the same files, past the check, also stopped, at the
unknown module (its error lines are kept in
``tools/logs/002_memory_release.txt``). The layout was not reached, since it
starts from the synthesized netlist and reads its macro views from the same
release.

=========================  ==================  ==================
Build                      Memory check        Synthesis
=========================  ==================  ==================
``main``, 256x32 macros    passes              73,263 logic cells
``release_check``, 256x64  stops (exit 1)      stops (exit 1)
=========================  ==================  ==================
