lane_group with spare hold buffers taken out in the ECO
=======================================================

``lane_group_route_20`` with a first step in the ECO: on each path under
the setup margin, the hold buffer whose removal leaves the most hold at FF
goes, if the path keeps 10 ps of hold on the flow's extraction
(``ECO_SPARE_HOLD_FLOOR``), in up to three rounds. Built with
``THREADS=8`` from an uncommitted tree; sign-off's ``slack`` and ``corners`` groups were run.

::

  Spare hold buffers removed: 10
  Spare hold buffers removed: 4
  Spare hold buffers removed: 4
  After the ECO:
  worst slack max 25.6
  worst slack min 2.5

Sign-off read +20.6 ps of setup and +9.3 ps of hold. No buffer came off
the worst bridge and scan inputs, whose hold on the flow's extraction lay
under the floor once any one buffer was gone.
