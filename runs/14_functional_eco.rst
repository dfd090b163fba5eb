Functional ECO for DATA_UE_LOC (runs 31 to 34)
==============================================

Release 1.2 adds the ring register DATA_UE_LOC to release 1.1's final database (run 30) as a functional ECO. The
patch script, the layout script and the way they work are described in the Specification, section Release 1.2 ECO.
Runs 31 and 32 were made by hand on copies of run 30's database, in scratch folders, with the scripts of the working
tree at the time. Runs 33 and 34 were made by ``make eco-layout`` on a copy of run 30's build folder, whose release 1.1
stages rebuilt run 30's final DEF byte for byte (sha256 884cee70) with the scripts of commit c4108e2.

Run 31: location worked out in the C stage
------------------------------------------

The first RTL encoded the word flags into the location in the cycle of the event. The patch script then took, for each
new net, the first net of the database with the same function over the random patterns, and placed each new cell at
the mean place of the cells it shares a net with. That gave 262 cells and removed 72. The ECO stage of release 1.1
read the patched and routed layout as follows:

::

   before (extracted): setup -838.3 ps, hold -5.4 ps, 456 slew and 0 capacitance misses
   round 1 changed: 1292 cells added, 2893 nets routed again
   after round 2 (extracted): setup -57.6 ps, hold 14.4 ps, 0 slew and 0 capacitance misses

The new cells lay between sources up to 330 um apart, and the first matching net was often a weak or far one (the
adder output of a counter, a flop's own output). With the new cells placed by the registers they feed, the nearest
matching net taken, and the touched nets buffered before routing (436 buffers), the stage still read -187.0 ps of
setup at ``location[11]`` and ``location[10]``, and added 1,133 cells, 1,103 of them hold buffers on the scan inputs
after new flops that sat on another clock leaf than the next flop of their chain.

Run 32: flags registered, old logic kept
-----------------------------------------

Three changes followed:

- The RTL registers the eight word flags, the pulse, the victim flag and a write to 0x0F, and works out the location
  one cycle later from them and the W stage (Interface document, section Register ring).
- A changed register whose new function only adds or removes the cases of 0x0F keeps its old logic, joined to the
  new term by one gate. A net is matched only where both nets read the same registers, ports and macro outputs,
  because random patterns never make a tag compare true.
- A new flop goes into its chain just ahead of the register whose clock leaf it joins.

The patch then held 195 cells and removed none, and the repair of the touched nets added 141 buffers. The ECO stage,
still in its old session, read +0.3 ps of setup and mended nothing, and the sign-off's slack check read +1.0 ps at
``event_victim``. The sign-off's equivalence check found all 16 location registers different from the patched RTL's
synthesis. Synthesis had put them behind two clock gates of their own, whose enables the patch had left
out.

Run 33: enables as hold loops
-----------------------------

The patch now turns such a gate's enable into a hold loop at each flop's input (a NOR2 and an AO21 a flop), so the
flops join the branch of ``u_cg_free`` that the gate hangs on. With 229 cells and 143 buffers, the ECO stage read -14.1
ps of setup in the sign-off's session (runs record 13), on ``u_ring_node.event_victim``, and mended it by resizing:

::

   patch: 229 cells added (27 scan flops), 0 removed
   repair of the touched nets: 143 buffers
   before (extracted): setup -14.1 ps, hold 11.0 ps, 0 slew and 0 capacitance misses
   round 1 changed: 0 cells added, 6 nets routed again
   after round 2 (extracted): setup 8.0 ps, hold 11.0 ps, 0 slew and 0 capacitance misses

On this database the sign-off command's slack check passed and its frozen check passed with the 27 new sinks
excepted. Its equivalence check left three registers undecided (``u_response_queue.entry_error[0]``, ``[2]`` and
``u_ring_node.event_words[5]``), and none different, also with the patience raised from 3 to 30, which left its SAT
conflict limit at 50,000. All three read the data words' decoders, which synthesis of the
patched RTL built differently from release 1.1's. The equivalence checker of the flow (``make eco-equivalence``)
proved the ECO's final netlist equal to the patched RTL:

::

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

On run 33's layout the sign-off's checks other than the bench's read (``signoff run --only`` with every layout and
timing check, equivalence and rtl): setup +6.4 ps at SS and hold +8.7 ps at FF, both modes; the ECO's figures 372
cells added, 0 removed, 0 moved, 1 resized and 766 nets rerouted; routing, LVS, grid, IR drop, macros, crossings and
the rtl check passed, the rtl check with the three registers resting on its random runs.

Run 33's layout is the one of the release run (runs record 15).
