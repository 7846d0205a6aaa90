Earlier ECOs
============

The layouts of the current release are built from the RTL, so no ECO is part of the build or of CI. The
scripts and patches of earlier ECOs stay here as they were, under the paths that they had in the tree.
They run only at the commit that records their release, which also holds the make targets, CI steps and
tool options that drive them.

==============================  ==========================================  ===================================
Folder                          Change                                      Runs at
==============================  ==========================================  ===================================
``release_1_3``                 veto conditions by a functional ECO on the  ``git checkout 2e1a929 && make
                                routed top (release 1.3)                    signoff``
==============================  ==========================================  ===================================
